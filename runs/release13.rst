Clean-checkout build of release 1.3
===================================

Runs lane-rel13 and top-rel13 are release 1.3 built from a fresh clone with an empty build folder on a 15-core
machine, with the locked limits beside the clone. ``make -j4 signoff`` rebuilt the lane and release 1.2's top from RTL
to GDS from the frozen sources, ran the SRAM offset stage, applied the ECO of the readback slot fix (``make
top-fix``), ran the offset stage again, compared the layouts, signed off both levels with ``--record`` and ran every
project script. ``make handoff`` and ``make handoff-bad`` followed in the same clone, and ``signoff run --release``
ran on each level with its own output folder.

The first make stopped at the top's sign-off
--------------------------------------------

The first ``make -j4 signoff`` ran at commit c5b9ac0. It built both levels, the ECO and the offset stage again, and
the lane's sign-off passed, but the top's sign-off found no fixed RTL or bench: the patched copy under build/eco/src
is written by ``eco-sources``, which the bench, coverage and mutant targets and the project scripts asked for but the
top's sign-off target did not. In the working build the copy had been left by earlier checks. The make was stopped
there. Commit 8973760 makes the top's sign-off ask for the copy, and a second ``make -j4 signoff`` in the same clone
at that commit reused every built database (their stamps compare content, and no input had changed), ran both
sign-offs again and the project scripts. Commit 8973760 is release 1.3.

The build is the same design as runs lane-r13 and top-r13
---------------------------------------------------------

The routed DEF and Verilog of the lane, of release 1.2's top before and after the first offset stage, and of release
1.3's top after the ECO and the offset stage again are equal line for line to those of the working build (runs
lane-r13, top-r13-base and top-r13), and the SPEFs are equal apart from their date lines. The patched synthesized
netlist is byte-equal, and the ECO stage's report lists the same six cells, the same rerouted net and the same
counts: 6 cells added, none resized or moved, 0 routing violations, 110 nets' wires changed, 105 of them beyond the
nets that the stage rerouted and 71 of those clock nets. Its first routing session stopped on DRT-1231 at
``u_config.score_drops[11]$_SDFF_PN0_/SE`` of net ``scan_en_tree_0_314647``, as in the working build, and the second
rerouted that net as well and finished clean. The offset stage found all 16 offsets within the plan (SS 86.9 to 97.3
ps, FF 57.5 to 70.3 ps) and swapped nothing. The lane's three Liberty views are byte-equal to those that the working
build's later writes gave (fast view aa2c09db), so this build does not show the fast view's earlier difference again.
Sign-off's ``--record`` runs rewrote runs/signoff.csv byte for byte, so every figure of runs lane-r13 and top-r13 stands
for release 1.3.

Verdicts
--------

Each as it came out, in the order they ran.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - first ``make -j4 signoff`` at c5b9ac0, lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed, lock compared
   * - the same make, the first offset stage on release 1.2's routed top
     - PASS, 0 of 16 offsets outside the plan after one pass of Vt swaps on the four western branches (4 outside
       before), the same swaps and offsets as release 1.2, no routing
   * - the same make, ``make top-fix``
     - ECO stage PASS after the second routing session: 6 cells added, 0 resized, 0 routing violations, 31 minutes;
       offset stage again PASS, 0 of 16 outside the plan; layout comparison as above
   * - ``signoff run signoff/qrd_lane.toml --release`` at c5b9ac0
     - SIGNOFF PASS, 28 passed
   * - the same make, top sign-off with ``--record``
     - stopped after ERROR on bench and coverage and FAIL on design: no file build/eco/src/rtl/qrd_pkg.sv and 24 more
   * - second ``make -j4 signoff`` at 8973760, lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed, lock compared
   * - the same make, top sign-off with ``--record``
     - SIGNOFF PASS, 31 passed: setup +22.0 ps at SS on ``dec_ready``, hold +4.8 ps at FF in shift mode
   * - the same make, project scripts
     - every check passed and each rejected its bad input (``xcheck-bad``, ``scan-shift-bad``, ``flat-timing-bad``,
       ``offset-table-bad``, ``targets-bad``, ``top-fix-bad``, ``eco-compare-bad``, ``equiv-fix-bad``); the patched
       synthesized and routed netlists proved equivalent to the fixed RTL; make exited 0 after 49 minutes
   * - ``signoff run signoff/qrd_top_eco.toml --release`` at 8973760
     - SIGNOFF PASS, 32 passed, lock compared
   * - ``make handoff``, ``make handoff-bad`` at 8973760
     - every view built and read back (25 read-backs, the top's models in both modes with their clock latency
       matched to flat timing), each broken view refused, and the manifest, generated at commit 8973760 with a clean
       work tree, gives sign-off PASS for runs lane-rel13 and top-rel13
   * - ``signoff run signoff/qrd_lane.toml --release`` at 8973760
     - SIGNOFF PASS, 28 passed, lock compared; mutants 29 of 30 and 19 of 20, as a release counts them

The tool's own lines, as the runs printed them:

.. code-block:: text

   first make -j4 signoff, top (stopped):
   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco/src/tb/qrd_tb.sv
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 25 named files do not exist: build/eco/src/rtl/qrd_pkg.sv, build/eco/src/rtl/cdc_sync.sv, ...
   signoff run signoff/qrd_lane.toml --release at c5b9ac0:
   SIGNOFF PASS qrd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   second make -j4 signoff, lane:
   SIGNOFF PASS qrd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   second make -j4 signoff, top:
   SIGNOFF PASS qrd_top_eco: 31 passed; not applicable: antenna, rebuilt, record
   signoff run signoff/qrd_top_eco.toml --release:
   SIGNOFF PASS qrd_top_eco: 32 passed; not applicable: antenna, rebuilt
   signoff run signoff/qrd_lane.toml --release at 8973760:
   SIGNOFF PASS qrd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Before and after
----------------

Sign-off's figures of the working build's runs (as committed in runs/signoff.csv before this build) and of the clean
build. The clean build's ``--record`` runs wrote the same file back byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-r13
     - lane-rel13
     - top-r13
     - top-rel13
   * - setup slack at SS (ps)
     - +15.3
     - +15.3
     - +22.0
     - +22.0
   * - hold slack, worst corner and mode (ps)
     - +7.6
     - +7.6
     - +4.8
     - +4.8
   * - cell area (um2)
     - 6,519.1
     - 6,519.1
     - 2,374.4
     - 2,374.4
   * - wire length (um)
     - 186,134
     - 186,134
     - 362,281
     - 362,281
   * - power at the workload (mW)
     - 15.874
     - 15.874
     - 97.634
     - 97.634
   * - synthesized cells
     - 45,940
     - 45,940
     - 12,856
     - 12,856
   * - verdict
     - PASS, 27 passed
     - PASS, 27 passed
     - PASS, 31 passed
     - PASS, 31 passed

Since the layouts are equal, the layout pictures of runs top-r13 and lane-r13 (runs/top-r13.png,
runs/top-r13-clock.png, runs/lane-r13.png) are those of release 1.3 as well.

Figures
-------

The project scripts on run top-rel13 gave the figures of run top-r13: flat setup +15.3 ps at SS inside each lane, flat
hold +7.1 ps at FF in functional mode and +4.8 ps in shift, ``core_clk`` insertion 537.6 ps and skew 76.5 ps at SS,
each ``adc_clkN`` at 153.1 to 153.9 ps with 3.7 ps of skew, all 8 SRAM offsets within the plan at SS and FF, 21,857
scan flops shifted through all 22 chains, and hold buffers at 5.99% of the top's cell area and 2.57% of the lane's.
The generated tables of *Alzey-QRD offset schedule* and *Alzey-QRD integration notes* were written from this run's
flat clock reports and DEF.

Times on the machine, from the logs: the lane's flow to GDS took 37 minutes; release 1.2's top reached its routed
database 80 minutes after the start and the first offset stage 3 minutes later; the ECO stage took 41 minutes with its
two routing sessions (detailed route 31 minutes in the second), the offset stage again with its reports 1 minute. The
second make, with both sign-offs and the project scripts, took 49 minutes. ``make handoff`` took 13 minutes and ``make
handoff-bad`` under one. The top's ``--release`` run took 32 minutes on six threads, the lane's 13 on four.

The equivalence check's bad case counts the partitions that eqy could not prove on release 1.2's netlist. The count
differs from run to run: 93 in the working build, 316 in this build's make, and 154 when ``make equiv-fix
equiv-fix-routed equiv-fix-bad`` ran again in this clone at commit 37f598f, after the clock gate black boxes were
folded into one macro (both proofs passed there as well). Each run refused the netlist; why the count varies was not
looked into.

What was not run
----------------

The first make's top sign-off was stopped once its design, bench and coverage items had failed, so it gave no verdict
line of its own.
