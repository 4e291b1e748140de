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

Not run: detailed routing to the end, the SRAM offset stage, extraction and sign-off of this top.
