Top clock tree and global route, first attempt
==============================================

``qrd_top`` was taken from its placed database (3_place.odb, placed against the placed lane's abstract) through the
clock tree, with the routed lane's hand-off views (build/lane/views/base) read from the tree on. The routed lane's
LEF has the same size (72.9 by 145.8 um) and the same 294 pins as the placed abstract. Only its obstructions differ (1.08 um narrower at
the west and east edges), so placement was kept. The database still holds the placed abstract's master, whose
obstructions cover the whole lane, while the timing reads the routed lane's Liberty.

Clock tree
----------

The tree uses BUFx12 (LVT) with clock wires estimated on M5. The SRAM clock pins were detached before
``clock_tree_synthesis`` and joined again afterwards, and the lane ``core_clk`` pins were sinks whose Liberty carries the
lane's own insertion (185 to 225 ps rise at SS in the routed lane's view).

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clock" for macros has 12 sinks.
   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 2231 sinks.
   [INFO CTS-0099]  Sinks 2389
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0207]  Dummy loads inserted 158
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 7 delay buffers


The builder balanced the lanes against the registers by putting seven BUFx12 delay stages (about 200 ps at SS) between
the core clock mux and the register tree. The lanes then come out early, not balanced. The table gives the clock
arrival from the top pins in the saved 4_cts.odb (late arrival at SS, early at FF, placement parasitics, M5 clock
wires). A lane's own insertion comes on top of its pin.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - SS min
     - SS max
     - SS mean
     - FF min
     - FF max
     - FF mean
   * - core_clk
     - registers
     - 2231
     - 691.6
     - 752.1
     - 722.9
     - 359.4
     - 406.9
     - 384.4
   * - core_clk
     - lane pins
     - 4
     - 378.0
     - 396.6
     - 387.3
     - 225.1
     - 240.8
     - 232.9
   * - core_clk
     - SRAM clk pins
     - 8
     - 576.2
     - 631.7
     - 611.0
     - 260.3
     - 301.9
     - 286.8
   * - adc_clkN
     - lane pins
     - 1 each
     - 53.9
     - 53.9
     - 53.9
     - 23.0
     - 23.0
     - 23.0


Register insertion at SS is 692 to 752 ps, above the 600 ps target, and the register skew is 60 ps. The lane
flops sit at about 387 + 205 = 592 ps at SS, so about 130 ps ahead of the top's registers. That is the likely cause
of the hold repair's size below (lane outputs into ``u_event_former.lane_scores`` and ``u_receiver.beat_data`` led the
hold list).

The SRAM offset was built by moving each SRAM clock gate's CLK pin up the tree to the buffer whose arrival best
matched 100 ps ahead of the registers. It was not clean: inside the tree step the SRAMs came 14 to 70 ps ahead of the
then-measured register mean (645.9 ps), and in the saved database the register mean reads 722.9 ps, so the SRAMs
are 91 to 147 ps ahead there. The difference between the two register means is not explained yet.

.. code-block:: text

   core_clk register arrival at the slow corner: mean 645.9 ps over 2231 pins
   u_kernel_ram0.u_ram clock arrival at the slow corner 631.7 ps, 14.2 ps before the registers
   u_kernel_ram2.u_ram clock arrival at the slow corner 576.2 ps, 69.7 ps before the registers


Repair after the tree
---------------------

With the constraints read again after ``set ::clock_tree_built 1``, repair at both corners (hold margin 15 ps) took
449 s:

.. code-block:: text

   [INFO RSZ-0094] Found 99 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1761 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 183 hold buffers.


The count in RSZ-0032 is wrong: the database holds 2,804 ``hold*`` BUFx2 cells, none of which were in 3_place.odb.
They take 204.4 um2, or 9.6% of the 2,124.8 um2 of standard cells (clock tree 380 cells, 66.9 um2).

.. list-table::
   :header-rows: 1

   * - check (ps)
     - placed, ideal clocks
     - after the tree
   * - core_clk setup WNS at SS
     - +2.3
     - -35.0 (24 endpoints, TNS -349.9)
   * - core_clk setup WNS at FF
     - -
     - +173.7
   * - core_clk hold at SS
     - +22.4
     - +25.1
   * - core_clk hold at FF
     - -17.0
     - +6.2
   * - adc_clkN setup / hold at FF
     - +865.1 / +135.1
     - +924.3 / +57.9


Every failing setup path starts at ``dec_ready``, whose 500 ps budget counts from the tree's mean arrival:

.. code-block:: text

      -35.0   1606.3  dec_ready -> u_event_former.covered[26]$_SDFFE_PN0P_/D
      -33.8   1607.8  dec_ready -> u_event_former.covered[2]$_SDFFE_PN0P_/D


Global route
------------

``global_route`` with the flow's arguments (30 congestion iterations) ended with no overflow after 14 extra
iterations, in 7 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              952848        104734           10.99%             0 /  0 /  0
   M3             1108004        149208           13.47%             0 /  0 /  0
   M4              869302         89834           10.33%             0 /  0 /  0
   M5              855762        109304           12.77%             0 /  0 /  0
   M6              665446        145798           21.91%             0 /  0 /  0
   M7              684412         18022            2.63%             0 /  0 /  0
   Total          5135774        616900           12.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 392515 um


After the first pass it had 848 overflowing edges (M4 358, M6 320, M2 162), nearly all in the dense logic between
x = 160 and 200 um and y = 180 and 240 um, among the kernel and history macros over lane 2. The extra iterations
cleared them at the cost of 33,000 um more wire (a 5-iteration run kept the overflow and ended at 359,321 um).

Timing with global-route parasitics, no repair at this stage (ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - TNS SS
     - failing
     - setup FF
     - hold SS
     - failing
     - hold FF
     - failing
   * - core_clk
     - -129.0
     - -11718.6
     - 260
     - +156.7
     - -22.8
     - 18
     - -47.8
     - 157
   * - adc_clk0 to 3
     - +925.3
     - 0
     - 0
     - +1040.1
     - +88.1
     - 0
     - +51.2
     - 0
   * - path delay
     - -18.3
     - -28.0
     - 2
     - +192.0
     - -
     - -
     - -
     - -


.. code-block:: text

   Worst endpoints, setup at SS
     -129.0   1792.4  u_readback.busy$_SDFFE_PN0P_/QN -> u_readback.data[96]$_SDFFE_PP0P_/D
     -127.1   1785.0  gen_column[1].u_kernel_ctrl.read_done$_SDFF_PN0_/QN -> u_readback.data[109]$_SDFFE_PP0P_/D
   Worst endpoints, hold at FF
      -47.8    407.3  u_lane1/res_outcome[2] -> u_event_former.outcome[5]$_DFFE_PP_/D
      -44.4    401.7  u_lane1/res_score[5] -> u_event_former.lane_scores[53]$_DFFE_PP_/D
   Worst endpoints, hold at SS
      -22.8    710.9  u_lane1/res_score[5] -> u_event_former.lane_scores[53]$_DFFE_PP_/D


Clock arrival from the top pins with global-route parasitics (late at SS, early at FF):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS min
     - SS max
     - SS mean
     - FF min
     - FF max
     - FF mean
   * - core_clk
     - registers (2231)
     - 700.9
     - 775.3
     - 736.7
     - 360.9
     - 420.5
     - 388.9
   * - core_clk
     - lane pins (4)
     - 323.6
     - 412.3
     - 363.0
     - 166.0
     - 244.9
     - 201.3
   * - core_clk
     - SRAM clk pins (8)
     - 582.9
     - 653.2
     - 621.2
     - 261.0
     - 314.4
     - 290.6
   * - adc_clkN
     - lane pins
     - 54.2
     - 55.1
     - 54.5
     - 23.2
     - 23.5
     - 23.3


The register skew is 74 ps at SS and 60 ps at FF, within the 100 ps target, but the register insertion (775 ps at SS)
is over the 600 ps target. Adding the lane's own 185 to 225 ps, the lane flops sit 150 to 170 ps ahead of the top's
registers at SS, and the hold misses at FF are lane outputs into the event former and readback. The SRAMs are 84 to
154 ps ahead of the register mean at SS and 75 to 128 ps at FF, so the planned 100 and 55 ps are not met either way.
The worst setup paths end in ``u_readback.data`` and start at ``u_readback.busy`` (placed at 188, 183 um, inside the
congested region) or the kernel control's ``read_done``. Their detail was not examined. Hold buffers stay
at 2,804 (204.4 um2, 9.6% of the cell area), since this run did no repair.

What failed or was not done
---------------------------

The flow's own global-route step (``make top-grt``) stopped in pin access, before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane0/adc_clk (qrd_lane).
   [ERROR DRT-0073] No access point for u_lane1/adc_clk (qrd_lane).
   [ERROR DRT-0073] No access point for u_lane3/adc_clk (qrd_lane).


The lane's pins are 24 nm wide M5 shapes on the lane's own M5 tracks (pitch 48 nm, offset 12 nm). The top's M5 tracks
have the same pitch and offset from the die origin, so a lane's pins are on track only if its x origin is a multiple
of 48 nm. Lane 2 (169.776 um) is, and lanes 0, 1 and 3 (7.992, 88.884 and 250.668 um) are not, which matches the
three failures. The ``core_clk`` pins of the same lanes are just as far off track on the north edge and were reached,
so the converter clock mux placed right under each ``adc_clk`` pin probably takes away the off-track way in. The likely
fix is in the floorplan: lane origins on a multiple of 0.432 um (both the 48 nm M5 pitch and the 54 nm site), for
example a channel of 7.884 um and a west edge of 7.776 um, and then placement again. Not yet tried.

The global-route figures above therefore come from a scratch session (build/top/scratch/grt_run.tcl and
grt_quick.tcl) that runs ``global_route`` on 4_cts.odb without the flow's pin access and without the flow's repair at
global route. Detailed routing was not started.

The tree step ran as a direct flow call with CTS_SNAPSHOTS=1 and otherwise the settings of ``make top-cts``, after two
attempts that stopped in the clock-tree hook on script errors. The stamps of the new stages are therefore stale, and
the next ``make top-cts`` runs the tree again. The stamps up to placement now hold the don't-use list in place of
top.mk, so the next ``make top-synth`` (and with it ``make ci``) synthesizes the top once more, and ``make top-place``
places it again, before the stamps settle.

The picture (top_cts.png) shows the cell outlines after the tree, from build/top/scratch/4_cts.def.

Not checked: the offsets and the SRAM input hold at FF against the plan, the path detail of the setup misses, flat
timing with the lane's netlist, and the difference between the register mean inside the tree step and in the saved
database.
