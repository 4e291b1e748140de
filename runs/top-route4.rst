Top routed to GDS, and its first whole sign-off run
===================================================

Run top-route4 is run top-route3 carried on: detailed routing restarted from its global-route database with the
same flow (commit 91fccd3), followed by the flow's final stage and the GDS. The lane inside is the signed-off lane
of run lane-signoff, read through its routed views.

.. image:: top-route4.png

The routed top's cell and macro outlines: the four lanes along the south edge, the hard-blocked channels between
them in red, and the kernel and history macros over each lane with the top's cells between them.

Detailed routing
----------------

On eight threads detailed routing took 1 h 14 min. Its violations fell from 6,106 after the first pass to 899, 590,
52 and 12, and the last pass left none (``Number of violations = 0``), with no antenna violation. The routed top has
364,839 um of wire and 202,117 vias, 16,639 placed cells with 2,220.2 um2 of standard-cell area, and a die of 330.8
by 256.0 um.

Whole sign-off run
------------------

``signoff run signoff/qrd_top.toml --record -j 8`` ran every check (``build/signoff/qrd_top``) and ended in
``SIGNOFF FAIL`` with 25 checks passed and four failed. DRC took 54 min of the run's 57 min and passed (its deck
sampled 177 of the die's 884 windows). The figures went to runs/signoff.csv.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 57 pins over; worst _19102_/A1 0.3884 ns (at most 0.32)
   FAIL  slack        38 of 42 items passed
         fail hold/func/FF: -0.001889 ns, u_arbiter.u_error_queue.entries[1][0] to u_arbiter.dec_data[0]; 1 of 6031 endpoints
         fail hold/shift/SS: -0.11539 ns, adc_data0[6] to u_lane0/adc_data[6]; 115 of 6030 endpoints
         fail hold/shift/TT: -0.067774 ns; 96 endpoints
         fail hold/shift/FF: -0.040059 ns; 97 endpoints
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: adc_rst_n0 (asynchronous) to u_lane0.adc_rst_n (adc_clk0) and 3 more
         fail reset/core_rst_n: core_rst_n reaches u_lane0.core_rst_n, which is no flip-flop, and 3 more
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 115.28 ps (at most 60); 677 of 2231 pins over
   PASS  drc, lvs, routing, ir (0.47%), power (96.7 mW, 89.2 mW of it the SRAMs), equiv, rtl, gatesim, levels
   setup slack func: +1.7 ps SS, +123.7 ps TT, +186.4 ps FF; hold func +19.9 ps SS, +17.6 ps TT, -1.9 ps FF

Causes, each found in the reports:

- Slew: global route's repair worked to the 320 ps limit with estimated parasitics, and the extracted wires of
  lane outputs, output-port buffers and scan enable nets came out longer.
- Hold at FF: one path repaired to the flow's 15 ps margin lost 17 ps to the extraction.
- Hold in shift: placement had buffered ``scan_clk`` to the four converter clock muxes as a data net (five BUFx2
  and two BUFx12), so in shift ``scan_clk`` reached each lane's ``adc_clk`` pin about 480 ps after its
  ``core_clk`` pin. The lane's Liberty times ``adc_data`` against the late ``adc_clk`` pin.
- Crossings: the converter resets and the lanes' ``core_rst_n`` pins go straight into the lanes, whose own runs
  judge their synchronizers, and the configuration had no entry for them. With entries of scheme ``other`` for
  both, ``signoff run --only crossings`` passed (6 of 6 items).
- Clock slew: the tree builder chose leaf clusters of 10 sinks within 50 um, and the top's registers stand thinly
  between the macros, so leaf nets span up to 114 um.

The project's own scripts on the routed top
-------------------------------------------

``make flat-timing`` (top and lane netlists with their extracted SPEFs, one session per mode and corner):

.. code-block:: text

   func SS   core_clk  setup   +1.7                 hold  +19.9
   func FF   core_clk  setup +186.4                 hold   -1.9 (2 failing)
   shift SS  scan_clk  hold -148.0 (155 failing)    shift FF  hold -58.6 (113 failing)
   adc_dataN func      hold +103.5 to +105.9 at SS, +132.3 to +133.5 at FF
   PASS core_clk insertion 593.3 ps, limit 600 at SS
   FAIL core_clk skew 111.4 ps, limit 100 at SS
   SRAM offsets at SS: kernel macros 82.0 to 103.3 ps early (pass), history macros 55.8 to 79.7 (fail)
   SRAM offsets at FF: 52.6 to 73.2 ps early for five (pass), kernel macros 1 to 3 at 77.1 to 88.3 (fail)

Flat timing at SS now meets setup, so the -162.2 ps that run top-route3 read on lane 3's ``cfg_rvalid`` came from
its parasitics, not from the lane's view: those were estimated from a fresh global route in a separate session,
whose wires were about twice as long on that path as the extraction's. With the same estimate, the top read through
the lane's Liberty gave -162.6 ps, so the view and the flat netlist agree. The clock arrivals of the extraction are
also 40 to 65 ps earlier than the placement estimate that the clock tree hook balances with.

``make scan-shift-top`` passed all 22 chains (21,717 scan flops) on the routed netlist, and ``make targets-top``
passed: hold buffers 8.00% of the top's cell area (2,435 cells), SLVT 0%, lane and macro channels 7.884 um, IR
0.47% at the top and 0.757% for both levels.

Next run
--------

The top's flow takes these fixes into its next run: each converter clock mux's scan input from its lane's branch,
leaf clusters of at most 10 sinks within 20 um, and global route's repair with 20% of slew and 20 ps of hold in hand.
