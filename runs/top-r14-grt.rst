Top of release 1.4 through global route, with the logic in the end columns
==========================================================================

Runs top-r14-grt1 and top-r14-grt2 took the top of commit fbfb5b7 (the column regions, the 306.720 x 244.110 um
outline, 36 spare groups and a 20 ps setup margin) from synthesis through global route on the lanes of run lane-r14.
Placement gave +29.7 ps at SS with ideal clocks, and the clock tree +23.0 ps with 1,479 hold buffers.

.. image:: top-r14-cts.png

The top after the clock tree, by unit (``scripts/unit_picture.py`` on 4_cts.odb). The receiver and configuration
decoder stand in the westmost column, the event former, arbiter and port slice in the eastmost, and the readback
buffer and the lanes' controllers in between.

Global route, first run
-----------------------

The router needed all 30 extra iterations, and ended with one overflow on M6 (GRT-0116), 30 minutes in all:

.. code-block:: text

   M6              629799        131641           20.90%             1 /  0 /  1
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 21%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

At the fifth iteration 1,157 gcells were over, most of them over lane 2's column and around lane 3's kernel macro
(x 160 to 180 um and 220 to 240 um, y 140 to 200 um), and the last ones sat at the north edge above that macro. The
lanes' results and the configuration buses now cross the die to the end columns on M6, and the eastmost column held
its 7,400 cells at 54% of its area (the placer raised its target to 0.59).

The platform reduces the capacity of every layer by 25% for pin access. M6 and M7 carry no cell or macro pin, so
their reduction is now 15% (flow/top/grt_repair.tcl).

Global route, second run
------------------------

Run top-r14-grt2 reran global route alone on the same clock tree. It routed with no overflow in 174 seconds, M6 at
23.9% and M7 at 3.7%, but the repair that follows left setup short:

.. code-block:: text

   core_clk         -18.3    -158.9      17     220.0      38.9       0      11.8       0
   -18.3   1436.4  u_event_former.busy[3]$_SDFFE_PN0P_/QN -> gen_column[0].u_kernel_ctrl.sram_addr[0]$_SDFFE_PN0P_/D

``busy`` is the event former's lane mask. The configuration decoder in the westmost column reads it to reject
commands for a busy lane, and the rejection gates the kernel controllers' address load. With the mask in the
eastmost column, each of those paths carries 250 um of wire out and back.

Fixes, in run top-r14-grt3 (commit 6d61d5e):

- The mask's four registers are held in the westmost column beside the decoder. Its other readers in the event
  former are one wire and a few gates away from their registers, so they can take the crossing.
- The column regions also take in the space above each history macro, out to the lane's east edge. The eastmost
  column's area grows by about half, which spreads the arbiter's queues.

Third and fourth runs
---------------------

Run top-r14-grt3 held the eastmost column's units at 36.6% of the wider region, but placement came out at -66.7 ps
at SS with ideal clocks (90 endpoints, TNS -2,283.5 ps), and the run was stopped after the clock tree. The queues had
spread out to the lane's east edge, and the receiver's command registers reached the error queue through the
configuration decoder and three drivers of the crossing:

.. code-block:: text

     5   19.0  141.4  141.4 v u_receiver.command_lane[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1   10.4  162.2  521.4 ^ _14012_/Y (NAND2x1_ASAP7_75t_R)
     3   29.5   98.5  619.8 ^ place3991/Y (BUFx6f_ASAP7_75t_R)
     1    9.9   98.0  717.8 ^ place3990/Y (BUFx3_ASAP7_75t_R)
     1    0.7   44.5 1008.2 ^ _22449_/Y (OA21x2_ASAP7_75t_R)
                      -66.7   slack (VIOLATED)

The wider region was taken back out (commit 8fde521), since the second run had shown that the M6 and M7 capacity
alone removes the overflow. Run top-r14-grt4 keeps the regions between the macros and the lane mask in the westmost
column, and placed at +25.5 ps, the worst path from the receiver to lane 1's history controller. After the clock
tree it had +22.7 ps and hold +15.0 ps at FF with 1,482 hold buffers. Global route ended with no overflow (M6 at
about 24%) and the flow's report after its repair reads:

.. code-block:: text

   group         setup_ss    tns_ss    fail  setup_ff   hold_ss    fail   hold_ff    fail
   core_clk          13.4       0.0       0     248.6      31.4       0      15.0       0
   13.4   1432.2  u_receiver.command_kernel_read$_SDFF_PN0_/QN -> gen_column[0].u_kernel_ctrl.sram_addr[1]$_SDFFE_PN0P_/D

The worst paths now run from the receiver's command registers through the configuration decoder to the kernel
controllers, all in the west half. Detailed routing started from this database (run top-r14).

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - global route
     - WNS after global route (ps)
   * - top-r14-grt1
     - +29.7
     - 1 overflow on M6 after 30 extra iterations
     - \-
   * - top-r14-grt2
     - +29.7
     - no overflow
     - -18.3 (lane mask across the die)
   * - top-r14-grt3
     - -66.7
     - not run
     - \-
   * - top-r14-grt4
     - +25.5
     - no overflow
     - +13.4

Detailed routing
----------------

Run top-r14 started detailed routing from top-r14-grt4 at 8 threads. It fell quickly to about a hundred violations
and then stopped improving:

.. code-block:: text

   Number of violations: 7128, 901, 635, 120, 101, 96, 90, 89, 87, 87, 87, 84, 84, 84, 84
   Viol/Layer          M3     M4     M5     M6
   EOL                  0      0     12      0
   Metal Spacing        0      2     31     19
   Short                1      1     14      0
   eolKeepOut           0      0      4      0

The iterations had grown to about 5 minutes each, and the run was stopped after the fifteenth, at 83 violations.
The router's progress report of the fifteenth iteration (5_route_drc.rpt-15.rpt) puts every one of them at y 149.0
to 149.3 um, along the lanes' north edge at 149.04 um, and 62 of them name a kernel macro's read data net, the nets
that reach the lanes' kernel data pins on M5, against VSS:

.. code-block:: text

   violation type: Short
           srcs: net:u_kernel_ram2.rdata\[37\] net:VSS
           bbox = (188.2790, 149.1920) - (188.2810, 149.2670) on Layer M5

     28 Metal Spacing M5, 18 Metal Spacing M6, 15 Short M5, 12 end of line M5, 4 EOL keep-out M5, 3 spacing M4,
     2 Short M4, 2 Short M3

The likely cause is the top's M6 strap pair. Commit fbfb5b7 moved its offset from 1.504 to 1.376 um so that no
SRAM halo or lane edge cuts a strap lengthwise, and with the 133.92 um lane that puts the VDD strap at about
149.34 um, 0.3 um above the lanes' pin edge, with its vias down to the M5 stripes. The kernel data pins, one every
0.23 um, then have no room to leave M5 before the straps. In release 1.3 the nearest strap stood about 1.5 um from
the lanes' edge. The floorplan database confirms it: the VSS strap lies at y 149.192 to 149.480 um, the VDD strap
at 149.576 to 149.864 um.

Commit 90f5584 makes the offset search keep both straps 1 um clear of every lane's north and south edge. The floorplan
of run top-r14-fp5 takes an offset of 2.336 um, puts the nearest strap (VSS) at 150.152 um, 1.11 um above the edge,
and gives no PDN warning.

Run top-r14-grt5 took that floorplan through global route: placed at +26.0 ps, +22.1 ps after the clock tree, no
overflow, but setup short again after global route:

.. code-block:: text

   core_clk         -18.1    -302.3      50     238.0      35.5       0       9.3       0
   -18.1   1432.5  u_receiver.command_data[2]$_DFFE_PP_/QN -> gen_column[2].u_kernel_ctrl.ctl_arm$_SDFF_PN0_/D

The worst paths are the same family as in run top-r14-grt4 (+13.4 ps there): the receiver's command registers in the
westmost column, through the configuration decoder, to the kernel controllers of the other lanes, up to 150 um
away. The few placement changes that the new strap offset brought moved them by 31 ps, so they have no margin to
spare in this arrangement. Detailed routing was not started from this run.

The accepted trigger in the eastmost column
-------------------------------------------

The path report of run top-r14-grt5 on its global-route database shows the cause. The failing path leaves the
receiver at x 50 um, reaches the gate that forms the configuration decoder's accepted trigger (``_14631_``, an AND3)
at x 254 um, comes back to x 60 um into lane 2's kernel controller, and ends at x 146 um, about 480 um of wire with
two buffered nets of 77 and 84 ps:

.. code-block:: text

     3   28.8   13.2   26.1  751.6 v place4282/Y (BUFx12f_ASAP7_75t_L)      x  52
               231.0   76.9  828.6 v place4281/A (BUFx12f_ASAP7_75t_L)      x 126
     1    1.4   18.3   37.4 1039.6 v _14631_/Y (AND3x1_ASAP7_75t_L)          x 254
               252.4   83.6 1195.6 v place4219/A (BUFx12f_ASAP7_75t_L)      x 117
     1    0.7   13.8   31.7 1432.5 ^ _22778_/Y (OA21x2_ASAP7_75t_L)          x 146
                             -18.1   slack (VIOLATED)

Every input of that gate comes from the westmost column (the command registers, the mask and the decoder's spread
flags), and its loads are the four kernel controllers, the decoder's window length and the mask. The column
regions label an unnamed cell with the unit of most of its labelled loads, and with one load in each kernel
controller the tie went to lane 3's controller, whose column is a region: the gate was held in the eastmost column.
Commit 13a3039 labels a cell from its loads only once every load has a unit and all of them stand in one column, and
otherwise from its drivers. The gate then belongs to the receiver; 118 cells change column in all, most of them to
the westmost.

Runs top-r14-grt6 to top-r14-grt8
---------------------------------

With that labelling the top placed at +38.3 ps with ideal clocks and had +34.1 ps after the clock tree. Global route
needed 11 extra iterations for no overflow, and the flow's repair ended at +20.5 ps at SS with 648 more hold
buffers, but three attempts at the stage's last step, the scan control repair and its incremental route, went as
follows:

.. list-table::
   :header-rows: 1

   * - run
     - last incremental route
     - WNS after global route (ps)
   * - top-r14-grt6
     - overflow, GRT-0116, stage stopped
     - \-
   * - top-r14-grt7
     - allowed to end with overflow: GRT-0115, and no congestion report written, so the size of the overflow is
       not known
     - -1.2 (readback buffer, one endpoint); hold +14.6 at FF
   * - top-r14-grt8
     - as grt7, then every net routed again: no overflow after about 27 extra iterations
     - -202.5 (289 endpoints), the receiver's kernel read command detoured to lanes 1 and 3; hold -25.9 at FF

The full route in run top-r14-grt8 removes the overflow only by detours, so the stage keeps the strict incremental
route, and the overflow is met with capacity instead: M6 and M7 carry only the power straps, and their reduction
goes from 15% to 10% (run top-r14-grt9). Detailed routing was also started from run top-r14-grt7's database, in a
folder of its own, to see whether the router clears what the incremental route left (run top-r14-drt7).

Run top-r14-drt7 took run top-r14-grt7's database, overflow and all, through detailed routing at 8 threads in a
folder of its own: 0 violations after 19.5 minutes, and the flow's final report gave +18.6 ps at SS. It showed that
the router clears what that incremental route left, but its global route is not a clean one, and it was not taken
further.

Run top-r14-grt9
----------------

The same placement and clock tree with M6 and M7 at a 10% reduction (commit ed3ff36). The first route needed 10 extra
iterations for no overflow (total usage 12.9%), the incremental route after the scan control repair ended clean,
and the stage took 8.5 minutes where the runs before it took 21 to 23, since the repair had much less to do:

.. code-block:: text

   group         setup_ss    tns_ss    fail  setup_ff   hold_ss    fail   hold_ff    fail
   core_clk          22.1       0.0       0     214.7      40.2       0      10.1       0
    22.1   1452.4  dec_ready -> u_arbiter.u_slice.dec_data[2]$_SDFFE_PN0P_/D
    22.5   1402.4  u_readback.taken$_SDFFE_PN0P_/QN -> u_readback.data[17]$_DFFE_PP_/D
    10.1    400.3  u_lane2/res_score[18] -> u_event_former.lane_scores[114]$_DFFE_PP_/D     (hold at FF)

   cell area 2347.1 um2, hold buffers 2061 (150.2 um2, 6.40 %), clock tree cells 339 (77.5 um2)

The receiver's command paths no longer lead the list. Detailed routing started from this database (run top-r14b).
