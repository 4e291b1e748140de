Runs
====

One row for each run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainties, in ps. Before the clock tree, clocks are ideal. Hold is the worst of the slow and fast
corners, in functional mode unless a mode is named. Overflow is the placer's final overflow. Area is standard-cell area in um2. A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - TONES
     - stage reached
     - WNS core_clk
     - TNS core_clk
     - WNS adc_clk
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - lane-t4-synth
     - qrd_lane
     - 4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 60,155
     - 7,654.5
     - *Trial synthesis and the number of tones*
   * - lane-t4-place
     - qrd_lane
     - 4
     - detailed placement
     - -12.0
     - -176.2
     - 650.9
     - 12.7
     - \-
     - \-
     - 55,684
     - 7,833.0
     - *Trial synthesis and the number of tones*
   * - lane-t3-place
     - qrd_lane
     - 3
     - detailed placement
     - 12.5
     - 0.0
     - 840.1
     - 13.3
     - 0.19
     - \-
     - 43,727
     - 6,185.0
     - *Trial synthesis and the number of tones*
   * - top-place
     - qrd_top
     - 3
     - detailed placement
     - 2.3
     - 0.0
     - 864.3
     - -17.0
     - \-
     - \-
     - 13,147
     - 1,852.2
     - *Top placed against the lane's placed abstract*
   * - lane-route
     - qrd_lane
     - 3
     - GDS, whole sign-off
     - 11.2
     - 0.0
     - 952.2
     - -92.8 (shift)
     - 0
     - 0
     - 46,773
     - 6,488.7
     - *Lane routed to GDS, and its first whole sign-off run*
   * - top-cts-grt
     - qrd_top
     - 3
     - global route (pin access failed)
     - -129.0
     - -11,718.6
     - 925.3
     - -47.8
     - 0
     - \-
     - 2,804 hold buffers added
     - 2,124.8
     - *Top clock tree and global route, first attempt*
   * - lane-signoff
     - qrd_lane
     - 3
     - GDS, whole sign-off (PASS)
     - 14.1
     - 0.0
     - 953.9
     - 9.2 (shift FF)
     - \-
     - 0
     - 47,172
     - 6,517.6
     - *Lane sign-off after the shift-hold repair*
   * - top-route1
     - qrd_top
     - 3
     - global route; detailed route stopped (DRT-0255)
     - -65.1
     - -2,104.2
     - \-
     - 15.0 (repair margin)
     - 0
     - \-
     - 2,849 hold buffers added
     - \-
     - *Top through global route, and a detailed route that found no way into the SRAM pins*
   * - top-route2
     - qrd_top
     - 3
     - global route; detailed route stopped (DRT-0255)
     - -29.9
     - -194.5
     - \-
     - 15.0 (repair margin)
     - 0
     - \-
     - 2,571 hold buffers added
     - \-
     - *Top route, second attempt: the SRAMs off the M4 tracks*
   * - top-route3
     - qrd_top
     - 3
     - global route met; detailed route running
     - 0.7
     - 0.0
     - 929.8
     - 14.8 (FF)
     - 0
     - \-
     - 2,435 hold buffers added
     - \-
     - *Top route, third attempt: timing met at global route*
   * - top-route4
     - qrd_top
     - 3
     - GDS, whole sign-off (FAIL)
     - 1.7
     - 0.0
     - 932.5
     - -115.4 (shift SS)
     - 0
     - 0
     - 16,639
     - 2,220.2
     - *Top routed to GDS, and its first whole sign-off run*
   * - top-route5
     - qrd_top
     - 3
     - GDS, whole sign-off (FAIL)
     - -4.8
     - -6.9
     - 935.3
     - 11.3 (FF)
     - 0
     - 0
     - 17,944
     - 2,353.3
     - *Top route with the converter clocks fed from the lanes' branches*
   * - top-clock-trials
     - qrd_top
     - 3
     - clock tree; trial 1 global route
     - -19.1
     - -98.2
     - 929.1
     - 1.6 (FF)
     - \-
     - \-
     - \-
     - 2,311.3
     - *Top clock tree trials on the placed top*
   * - top-route6
     - qrd_top
     - 3
     - detailed route, no violation; sign-off not finished (database lost)
     - 11.7 (global route)
     - 0.0 (global route)
     - \-
     - 12.4 (FF, global route)
     - 0
     - \-
     - 2,575 hold buffers added
     - 2,413.2
     - *Top route with the designed clock tree and the decoder port slice*
   * - lane-route2
     - qrd_lane
     - 3
     - GDS, whole sign-off (PASS)
     - 15.3
     - 0.0
     - \-
     - 7.6 (FF)
     - \-
     - 0
     - 47,198
     - 6,519.1
     - *Lane at its frozen outline with the capture FIFO handshake*
   * - top-route7
     - qrd_top
     - 3
     - GDS, whole sign-off (FAIL: port skew)
     - 18.6
     - 0.0
     - 963.3 (flat)
     - 3.0 (FF)
     - 0
     - 0
     - 17,492
     - 2,366.8
     - *Top route from an empty build folder on the lane of run lane-route2*
   * - top-trial-leaves
     - qrd_top
     - 3
     - global route, dropped
     - 4.2 (global route)
     - 0.0 (global route)
     - \-
     - 2.6 (FF, global route)
     - 0
     - \-
     - 2,663 hold buffers added
     - 2,414.9
     - *Top route from an empty build folder on the lane of run lane-route2* (first trial)
   * - top-trial-detours
     - qrd_top
     - 3
     - global route, kept for the next run
     - 10.3 (global route)
     - 0.0 (global route)
     - \-
     - 14.8 (FF, global route)
     - 0
     - \-
     - 2,534 hold buffers added
     - 2,397.7
     - *Top route from an empty build folder on the lane of run lane-route2* (second trial)
   * - top-trial-balance-first
     - qrd_top
     - 3
     - clock tree step, stopped: pads counted as 18 ps overshot (registers 435.8 to 511.8 ps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 130 pads
     - \-
     - *Top route with the register tree balanced and the SRAM offsets trimmed on the routed wires* (trial)
   * - top-trial-balance
     - qrd_top
     - 3
     - global route, kept in a second form
     - 23.6 (global route)
     - 0.0 (global route)
     - \-
     - 14.5 (FF, global route)
     - 0
     - \-
     - 2,206 hold buffers added
     - 2,379.4
     - *Top route with the register tree balanced and the SRAM offsets trimmed on the routed wires* (trial)
   * - top-route8
     - qrd_top
     - 3
     - GDS, ECO stage, whole sign-off: PASS with ``--release`` and on a second ``--record`` run, once the met pending row was removed
     - 5.4
     - 0.0
     - 928.2 (flat)
     - 4.9 (FF, shift)
     - 0
     - 0
     - 17,313
     - 2,373.8
     - *Top route with the register tree balanced and the SRAM offsets trimmed on the routed wires*
   * - top-eco-trial
     - qrd_top
     - 3
     - ECO stage on the routed top of run top-route7, scratch folder, plan set to 60 and 30 ps for the trial
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 cells swapped to RVT
     - \-
     - *Top route with the register tree balanced and the SRAM offsets trimmed on the routed wires* (ECO stage)
   * - top-trial-setup-margin
     - qrd_top
     - 3
     - global route from the placed top of run top-route8, scratch folder, setup margin 20 ps in the repair after the clock tree
     - 21.1 (global route)
     - 0.0 (global route)
     - 935.4 (global route)
     - 14.8 (global route, FF)
     - 0
     - \-
     - 94 hold buffers added at global route
     - \-
     - *Top trial: a setup margin in the timing repair after the clock tree*
   * - lane-rebuild
     - qrd_lane
     - 3
     - GDS, whole sign-off (PASS) and ``--release`` (PASS), by ``make -j4 signoff`` in a fresh clone of commit ce9fa00; the same database as run lane-route2
     - 15.3
     - 0.0
     - \-
     - 7.6 (FF)
     - \-
     - 0
     - 47,198
     - 6,519.1
     - *Clean-checkout rebuild of release 1.2*
   * - top-rebuild
     - qrd_top
     - 3
     - GDS, ECO stage, whole sign-off (PASS) and ``--release`` (PASS), every project script passing, by ``make -j4 signoff`` in a fresh clone of commit ce9fa00; the same design as run top-route8
     - 5.4
     - 0.0
     - 928.2 (flat)
     - 4.9 (FF, shift)
     - 0
     - 0
     - 17,313
     - 2,373.8
     - *Clean-checkout rebuild of release 1.2*
   * - lane-r13
     - qrd_lane
     - 3
     - GDS, whole sign-off (PASS), by ``make -j4 top-eco`` and ``make signoff-qrd_lane`` from an empty build folder on a replaced machine at commit 3120fc4; the same figures as run lane-route2
     - 15.3
     - 0.0
     - \-
     - 7.6 (FF)
     - \-
     - 0
     - 45,940 synthesized
     - 6,519.1
     - *Release 1.3: the readback slot fix as an ECO on the routed top*
   * - top-r13-base
     - qrd_top
     - 3
     - GDS and the SRAM offset stage (0 of 16 offsets outside the plan, the same swaps and offsets as run top-route8), by ``make -j4 top-eco`` at commit 3120fc4; release 1.2's top, the base of the ECO
     - \-
     - \-
     - \-
     - \-
     - 0
     - 0
     - 12,854 synthesized
     - \-
     - *Release 1.3: the readback slot fix as an ECO on the routed top*
   * - top-r13-open
     - qrd_top
     - 3
     - ECO stage (3 cells, 0 violations) and offset stage again, whole sign-off (FAIL): the new cells' outputs and six moved loads were left open, caught by gate simulation (10 of 20) and equivalence (388 registers)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0
     - 12,856 synthesized
     - \-
     - *Release 1.3: the readback slot fix as an ECO on the routed top*
   * - top-r13a
     - qrd_top
     - 3
     - ECO stage (3 cells, 0 violations), offset stage again, whole sign-off (FAIL on hold)
     - 22.0
     - 0.0
     - \-
     - -12.1 (FF, shift)
     - \-
     - 0
     - 12,856 synthesized
     - 2,374.2
     - *Release 1.3: the readback slot fix as an ECO on the routed top*
   * - top-r13
     - qrd_top
     - 3
     - ECO stage (6 cells, 0 violations), offset stage again, whole sign-off (PASS), every project script passing; the top of release 1.3 in the working build, built again from a clean checkout as run top-rel13
     - 22.0
     - 0.0
     - \-
     - 4.8 (FF, shift)
     - \-
     - 0
     - 12,856 synthesized
     - 2,374.4
     - *Release 1.3: the readback slot fix as an ECO on the routed top*
   * - top-rel13-nocopy
     - qrd_top
     - 3
     - the first ``make -j4 signoff`` of release 1.3 in a fresh clone at commit c5b9ac0: GDS, ECO stage and offset stage again as in run top-rel13, then the top's sign-off with ``--record`` stopped after FAIL on design and ERROR on bench and coverage, since the fixed RTL and bench copy had not been written (fixed in commit 8973760)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0
     - 12,856 synthesized
     - \-
     - *Clean-checkout build of release 1.3*
   * - lane-rel13
     - qrd_lane
     - 3
     - GDS, whole sign-off with ``--record`` (PASS) and ``--release`` (PASS), by ``make -j4 signoff`` in a fresh clone; release 1.3's lane, the same layout as run lane-r13
     - 15.3
     - 0.0
     - \-
     - 7.6 (FF)
     - \-
     - 0
     - 45,940 synthesized
     - 6,519.1
     - *Clean-checkout build of release 1.3*
   * - top-rel13
     - qrd_top
     - 3
     - GDS, offset stage, ECO stage (6 cells, 0 violations), offset stage again, whole sign-off with ``--record`` (PASS) and ``--release`` (PASS), every project script passing, hand-off views, by ``make -j4 signoff`` and ``make handoff`` in a fresh clone at commit 8973760; release 1.3's top, the same layout as run top-r13
     - 22.0
     - 0.0
     - 928.2 (flat)
     - 4.8 (FF, shift)
     - \-
     - 0
     - 12,856 synthesized
     - 2,374.4
     - *Clean-checkout build of release 1.3*
   * - lane-r14-synth
     - qrd_lane
     - 3
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,754
     - 4,867.9
     - *First synthesis of the shared classifier and tracker, and the four-tone trial*
   * - lane-r14-t4-synth
     - qrd_lane
     - 4
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 45,966
     - 5,987.5
     - *First synthesis of the shared classifier and tracker, and the four-tone trial*
   * - lane-r14
     - qrd_lane
     - 3
     - GDS, whole sign-off (PASS with --record)
     - +31.4
     - 0.0
     - +961.0
     - +8.9 shift FF
     - 0.099
     - 0
     - 40,006 placed
     - 5,545.2
     - *Lane of release 1.4 with the shared classifier and tracker*
   * - top-r14-grt1
     - qrd_top
     - 3
     - global route, 1 overflow (GRT-0116)
     - +23.0 (CTS)
     - \-
     - \-
     - +15.0 (CTS)
     - 0.099
     - \-
     - 14,364 placed
     - 1,978.7 placed
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt2
     - qrd_top
     - 3
     - global route
     - -18.3
     - -158.9
     - +936.8
     - +11.8 (FF)
     - 0.099
     - \-
     - 14,364 placed
     - 1,978.7 placed
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt3
     - qrd_top
     - 3
     - clock tree (stopped)
     - -66.7 (placed)
     - -2,283.5 (placed)
     - +896.2 (placed)
     - \-
     - \-
     - \-
     - 14,364 placed
     - \-
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt4
     - qrd_top
     - 3
     - global route
     - +13.4
     - 0.0
     - +948.2
     - +15.0 (FF)
     - 0.099
     - \-
     - 14,364 placed
     - 1,978.7 placed
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14
     - qrd_top
     - 3
     - detailed route (stopped at 83 violations)
     - +13.4 (global route)
     - 0.0
     - +948.2
     - +15.0 (FF)
     - 0.099
     - 83
     - 14,364 placed
     - \-
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt5
     - qrd_top
     - 3
     - global route
     - -18.1
     - -302.3
     - +947.8
     - +9.3 (FF)
     - 0.099
     - \-
     - 14,364 placed
     - \-
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt6
     - qrd_top
     - 3
     - global route (stopped: overflow after the scan control repair)
     - +20.5 (repair log)
     - 0.0
     - \-
     - \-
     - 0.099
     - \-
     - 14,334 placed
     - 1,973.5 placed
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt7
     - qrd_top
     - 3
     - global route (overflow allowed, size not reported)
     - -1.2
     - -1.2
     - +950.2
     - +14.6 (FF)
     - 0.099
     - \-
     - 14,334 placed
     - 2,478.3
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-drt7
     - qrd_top
     - 3
     - detailed route from top-r14-grt7, not taken further
     - +18.6 (flow report)
     - 0.0
     - \-
     - \-
     - 0.099
     - 0
     - 14,334 placed
     - \-
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt8
     - qrd_top
     - 3
     - global route (full route again: no overflow)
     - -202.5
     - -12,049.8
     - +950.3
     - -25.9 (FF)
     - 0.099
     - \-
     - 14,334 placed
     - 2,478.3
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14-grt9
     - qrd_top
     - 3
     - global route
     - +22.1
     - 0.0
     - +948.9
     - +10.1 (FF)
     - 0.099
     - \-
     - 14,334 placed
     - 2,347.1
     - *Top of release 1.4 through global route, with the logic in the end columns*
   * - top-r14b
     - qrd_top
     - 3
     - detailed route, ECO stage (FAIL: 10 of 16 offsets outside the plan), partial sign-off
     - -27.2 (sign-off)
     - \-
     - \-
     - -1.1 (FF, sign-off)
     - 0.099
     - 0
     - 14,334 placed
     - \-
     - *Top of release 1.4 routed*
   * - top-r14c
     - qrd_top
     - 3
     - detailed route, ECO stage (PASS: 16 of 16 offsets within the plan), partial sign-off
     - -5.3 (sign-off)
     - -27.6 (sign-off)
     - \-
     - -15.8 (FF, sign-off)
     - 0.099
     - 0
     - 14,334 placed
     - \-
     - *Top of release 1.4 routed*
   * - top-r14e
     - qrd_top
     - 3
     - detailed route, ECO stage (PASS), partial sign-off
     - -30.6 (sign-off)
     - -628.7 (sign-off)
     - \-
     - +1.4 (sign-off)
     - 0.099
     - 0
     - 14,334 placed
     - 2,371.9
     - *Top of release 1.4 routed*
   * - top-r14e-signoff
     - qrd_top
     - 3
     - whole sign-off with ``--record``: SIGNOFF FAIL (slack, gatesim)
     - -30.6
     - -628.7
     - \-
     - +1.4
     - 0.099
     - 0
     - 14,334 placed
     - 2,371.9
     - *Top of release 1.4 routed*
   * - top-r14f
     - qrd_top
     - 3
     - ECO stage with Vt swaps on run top-r14e's routed top, whole sign-off with ``--record``: SIGNOFF FAIL (levels
       only, the lane's sign-off older than the classifier's change)
     - +22.3 (sign-off)
     - 0
     - \-
     - +1.4 (sign-off)
     - 0.099
     - 0
     - 14,334 placed
     - 2,371.9
     - *Top of release 1.4 routed*
   * - top-r14g
     - qrd_top
     - 3
     - clock tree to ECO stage from run top-r14f's placement with the lanes built 45 ps later; flat skew still out
       of place, offsets 7 of 16 outside the plan, not taken further
     - +19.0 (ECO stage)
     - 0
     - \-
     - -0.9 (FF shift, ECO stage)
     - 0.099
     - 0
     - 14,334 placed
     - \-
     - *Top of release 1.4 routed*
   * - lane-rel14
     - qrd_lane
     - 3
     - GDS, whole sign-off with ``--record`` (PASS) and ``--release`` (PASS), by ``make -j4 signoff`` in a fresh clone
       at commit b1fa6af; release 1.4's lane, DEF, netlist and Liberty views byte-equal to run lane-r14's
     - 31.4
     - 0.0
     - \-
     - 8.9 (FF, shift)
     - \-
     - 0
     - 36,968 synthesized
     - 5,545.2
     - *Clean-checkout build of release 1.4*
   * - top-rel14
     - qrd_top
     - 3
     - GDS, ECO stage (offsets PASS, 10 cells to LVT), whole sign-off with ``--record`` (PASS) and ``--release``
       (PASS), every project script passing but the flat core_clk skew (125.4 ps against 100), hand-off
       views, by ``make -j4 signoff`` and ``make handoff`` in a fresh clone at commit b1fa6af; the same sign-off figures
       as run top-r14f
     - 22.3
     - 0.0
     - 977.1 (flat)
     - 1.4 (FF)
     - 0.099
     - 0
     - 12,989 synthesized
     - 2,371.9
     - *Clean-checkout build of release 1.4*
   * - top-r14-nodetour
     - qrd_top
     - 3
     - clock tree and global route from run top-r14f's placement with the tree step's detour repair off; registers
       552.6 to 672.5 ps at SS at global route, a wider spread, not taken further
     - +17.0 (global route)
     - 0
     - \-
     - +15.0 (FF, global route)
     - 0.099
     - \-
     - 14,334 placed
     - \-
     - *Top of release 1.4 routed*
   * - top-r14h
     - qrd_top
     - 3
     - GDS and ECO stage from an empty build folder at commits a2f7385 to 1aaf3a1, with the clock tree balanced again
       on the global routes and the ECO stage's slew step; partial sign-off (timing and clocks) PASS, flat core_clk
       skew 68.1 ps
     - 24.9
     - 0.0
     - 975.4 (flat)
     - 9.7 (FF)
     - 0.099
     - 0
     - 12,989 synthesized
     - 2,397.0
     - *Top clock balanced on the global routes*
   * - lane-rel141
     - qrd_lane
     - 3
     - GDS, whole sign-off with ``--record`` (PASS) and ``--release`` (PASS), by ``make -j4 signoff`` in a fresh clone
       at commit 1aaf3a1; the same sign-off figures as run lane-rel14
     - 31.4
     - 0.0
     - \-
     - 8.9 (FF, shift)
     - \-
     - 0
     - 36,968 synthesized
     - 5,545.2
     - *Clean-checkout build of release 1.4.1*
   * - top-rel141
     - qrd_top
     - 3
     - GDS, ECO stage (offsets PASS, 9 cells to LVT, 16 drivers resized for slew), whole sign-off with ``--record``
       (PASS) and ``--release`` (PASS), every project script passing, hand-off views, by ``make -j4
       signoff`` and ``make handoff`` in a fresh clone at commit 1aaf3a1; flat core_clk skew 68.1 ps
     - 24.9
     - 0.0
     - 975.4 (flat)
     - 9.7 (FF)
     - 0.099
     - 0
     - 12,989 synthesized
     - 2,397.0
     - *Clean-checkout build of release 1.4.1*
   * - lane-r142
     - qrd_lane
     - 3
     - GDS, whole sign-off with ``--record`` (PASS) and ``--release`` (PASS), from an empty build folder at commit
       ae1a61e; the same sign-off figures as run lane-rel141
     - 31.4
     - 0.0
     - \-
     - 8.9 (FF, shift)
     - \-
     - 0
     - 36,968 synthesized
     - 5,545.2
     - *Top of release 1.4.2*
   * - top-r142-merge
     - qrd_top
     - 3
     - placement of commit b05a662, where synthesis had merged the top's four reset synchronizers into one pair beside
       the decoder port slice, which gated ``seq_ready`` from the east end; stopped in global route
     - +31.4 (placed)
     - 0.0
     - \-
     - \-
     - \-
     - \-
     - 13,102 synthesized
     - \-
     - *Top of release 1.4.2*
   * - top-r142a
     - qrd_top
     - 3
     - clock tree and global route of commit 9beffcf; the incremental route after global route's slew repair ended with
       overflow (GRT-0116), M6 and M7 reduced by 10%
     - +34.8 (placed)
     - 0.0
     - \-
     - \-
     - 0.098
     - \-
     - 13,102 synthesized
     - \-
     - *Top of release 1.4.2*
   * - top-r142b
     - qrd_top
     - 3
     - as top-r142a with M6 and M7 reduced by 5%; the same overflow
     - \-
     - \-
     - \-
     - \-
     - 0.098
     - \-
     - 13,102 synthesized
     - \-
     - *Top of release 1.4.2*
   * - top-r142-grt-trials
     - qrd_top
     - 3
     - global route, slew repair and incremental route of run top-r142a's clock tree in a folder of their own:
       overflow with the slew margin at 0 and with M2 to M5 reduced by 15%, no overflow with M6 and M7 unreduced
       (363 slew repairs instead of 468), which commit 2ab8a2c takes
     - \-
     - \-
     - \-
     - \-
     - 0.098
     - \-
     - 13,102 synthesized
     - \-
     - *Top of release 1.4.2*
   * - top-r142c
     - qrd_top
     - 3
     - GDS and the ECO stage's first steps with M6 and M7 unreduced; the offset step PASS, the swap step FAIL on hold
       at FF from the input ports (-16.3 ps functional, -24.3 ps shift), the slew step FAIL on one AO22x1 at 330.5 ps;
       stopped
     - +23.0 (global route)
     - 0.0
     - \-
     - -24.3 (FF, shift, ECO stage's extraction)
     - 0.098
     - 0
     - 13,102 synthesized
     - \-
     - *Top of release 1.4.2*
   * - top-r142d
     - qrd_top
     - 3
     - GDS and ECO stage (offsets PASS, 3 cells to RVT, 22 drivers resized for slew) from the placement of run
       top-r142a with M6 and M7 unreduced and 40 ps more hold on the input ports at global route, flow as at commit
       5179127; whole sign-off with ``--record`` (PASS) and ``--release`` (PASS), every project script passing
       at commit c722206; flat core_clk skew 80.8 ps
     - 17.1
     - 0.0
     - 973.3 (flat)
     - 10.7 (FF)
     - 0.098
     - 0
     - 13,090 synthesized
     - 2,389.8
     - *Top of release 1.4.2*
   * - top-mut143
     - qrd_top
     - 3
     - sign-off's mutant check alone (``--only mutants``) on release 1.4.2's RTL with the benches of the commit that
       adds case C of ``qrd_reset_edge_tb``: 30 of 30 and 19 of 20, mutant 21 caught, mutant 104 surviving
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - *Release 1.4.3*
   * - top-r143
     - qrd_top
     - 3
     - GDS and ECO stage in the working checkout at commit b769377's flow: lane inputs limited to 250 ps in the lane's
       views, repeaters at most 100 um apart at placement (458 buffers); global route +21.2 ps setup, +15.0 ps hold
       at FF, no overflow; swap step 26 cells to LVT, slew step 5 drivers resized; sign-off without ``--record``
       29 passed, ``record`` failed on the new area and wire length; flat timing passed, worst lane input 218.6 ps
     - 17.9
     - 0.0
     - 980.1 (flat)
     - 12.7 (FF)
     - 0.099
     - 0
     - 13,090 synthesized
     - 2,439.9
     - *Release 1.4.3*
   * - lane-rel143
     - qrd_lane
     - 3
     - GDS from a fresh clone (release 1.4.3, commit b769377), layout as lane-r142, views with the 250 ps input limit;
       sign-off with ``--record`` (PASS) and ``--release``
     - 31.4
     - 0.0
     - \-
     - 8.9 (FF, shift)
     - \-
     - 0
     - 36,968 synthesized
     - 5,545.2
     - *Release 1.4.3*
   * - top-rel143
     - qrd_top
     - 3
     - GDS and ECO stage from a fresh clone (release 1.4.3, commit b769377), the same layout as top-r143; sign-off
       with ``--record`` (PASS, 29 passed) and ``--release``, every project script passing; flat core_clk skew
       70.2 ps, worst lane input 218.6 ps at its first cell
     - 17.9
     - 0.0
     - 980.1 (flat)
     - 12.7 (FF)
     - 0.099
     - 0
     - 13,090 synthesized
     - 2,439.9
     - *Release 1.4.3*
