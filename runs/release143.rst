Release 1.4.3
=============

Release 1.4.3 is release 1.4.2's RTL and lane layout with the top laid out again so that every lane input stays
within the kit's slew limit, built from a fresh clone. It also gives the ports' behaviour in test mode, which case C
of ``qrd_reset_edge_tb`` checks, and judges the readback place at the edge at which a packet acts. Runs top-mut143
and top-r143 were made in the working checkout; runs lane-rel143 and top-rel143 are the release's build.

Mutants with case C
-------------------

Run top-mut143 is ``signoff run signoff/qrd_top.toml --only mutants -j 4`` with the benches of the commit that adds
case C, in an output folder of its own (5 minutes). The mutant draw and the RTL are release 1.4.2's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 307 s
           note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/qrd_capture_fifo.sv:123: u_lane2.u_capture.u_reset_ack_core.stage2_q stuck at 0 in '~reset_ack_core', in the logic of u_lane2.u_capture.read_rst_n

Mutant 21 is caught by ``qrd_reset_edge_tb.seed=1``, which fails on it with ``outcome_valid`` low for the round in test
mode. The check gives ``mutants_percent`` 100.0 and ``control_mutants_percent`` 95.0, against 96.7 and 95.0 in run
top-r142d. ``make reset-edge-test-bad`` holds ``outcome_valid`` low while ``scan_mode`` is high in a copy of the RTL,
and the bench fails on it with the round in test mode (8 of 32 tries), the decoder stream (8) and the readout formed
before the reset (2).

Lane input slew on release 1.4.2
--------------------------------

The lanes' models gave their input pins no ``max_transition``, so neither the top's repair nor sign-off judged the
slew at them. A flat session (scripts/flat_design.tcl with the netlists and SPEFs of runs top-r142d and lane-r142,
func, SS) measured each lane input at the kit cell inputs that its net reaches inside the lane: 79 of 804 were over
the kit's 320 ps, the worst ``u_lane3/cfg_wdata[24]`` at 908.3 ps at ``u_lane3/input239/A``. The worst nets are the
configuration write data and address: one buffer in the westmost column (``place4902``, BUFx5) drove
``cfg_wdata[24]`` over 234 um along the tops of the four lanes, at y = 149 um from x = 6 to 240 um. Flat timing's new
section fails on these files with "79 lane inputs over the kit's 320 ps at their first cells, worst
u_lane3/cfg_wdata[24] 908.3 ps".

.. code-block:: text

   lane input slew, worst kit cell input inside the lane, limit 320 ps
     804 lane input pins, 79 over the limit; the worst:
     u_lane3/cfg_wdata[24]              908.3 ps at u_lane3/input239/A
     u_lane2/cfg_wdata[24]              855.6 ps at u_lane2/input239/A
   Error: flat_timing.tcl, 213 flat timing fails in mode func at SS: 79 lane inputs over the kit's 320 ps at their first cells, worst u_lane3/cfg_wdata[24] 908.3 ps

The ECO stage's slew step, given the lanes' new limit and run on the same routed top, found 129 pins over their
target. Resizing fixed 8 drivers, but 36 nets stayed over their limit even at the largest size, since the wire's own
resistance sets the slew there. Repeaters are needed before routing, and the placement estimate had let these nets
through: release 1.4.2's placement repair found 25 slew violations on the whole top.

Run top-r143: the top with repeaters
------------------------------------

Run top-r143 laid out the top again in the working checkout at commit b769377's flow, from synthesis (unchanged) and
the lane's views with the new limit. The placement's repair with repeaters at most 100 um apart found 363 long wires
and inserted 458 buffers in 377 nets, beside the 64 buffers of the flow's own slew repair.

.. list-table::
   :header-rows: 1

   * - stage
     - top-r142a to top-r142d (release 1.4.2)
     - top-r143
   * - placed, clocks ideal: setup at SS
     - +34.8 ps (top-r142a)
     - +31.3 ps
   * - global route: slew repair
     - 468 violations, 794 buffers in 435 nets (top-r142a); 363 violations, 584 buffers with M6 and M7 unreduced
     - 235 violations, 409 buffers in 224 nets
   * - global route: setup at SS, hold at FF
     - +23.0, +15.0 ps (top-r142c)
     - +21.2, +15.0 ps, no overflow after the first route's extra iterations
   * - ECO stage: swap step
     - 3 cells to RVT (top-r142d)
     - setup -5.2 ps at SS before, 26 cells to LVT, +18.3 ps after; hold +12.1 ps at FF
   * - ECO stage: slew step
     - 22 drivers resized
     - 7 pins over their target, 1 of them a lane pin (``u_lane1/cfg_wdata[2]``, 229.4 of 250 ps), 5 drivers
       resized, 0 routing violations in 37 minutes
   * - sign-off (without ``--record``)
     - \-
     - 29 passed, ``record`` failed: cell area 2,439.9 against 2,389.8 um2 recorded and wire length 377,970 against
       368,580 um, both beyond the record's tolerance, as a new layout must be

Two earlier starts of run top-r143 were stopped in the clock tree. The first reached it without placing again,
because the placement's stamp held the floorplan's database but not the lane's views, which the placement's repair
reads; the stamp now holds them (commit b769377). The second placed with the limit alone, where the placement's
repair found 31 slew violations and inserted 64 buffers, little more than release 1.4.2's 25 and 46, so the estimate
still saw few of the slews that routing had shown; the repeaters at most 100 um apart were added before the third
start, whose figures are above. Its sign-off:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 2439.9, recorded as 2389.8 (within 47.8)
           fail wire_length_um: 3.7797e+05, recorded as 3.6858e+05 (within 7.37e+03)
   SIGNOFF FAIL qrd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Flat timing of run top-r143 passed in both modes at SS and FF, with every lane input within the kit's limit (worst
218.6 ps at SS at ``u_lane3/hold7511/A``, from ``u_lane3/cfg_addr[2]``) and the core_clk skew at 70.2 ps. With these
figures the flow change was built from a fresh clone as release 1.4.3. The clean build repeated run top-r143's
stages exactly: the same swap step (26 cells to LVT, +18.31 ps), the same slew step and the same sign-off figures.

How the release build ran
-------------------------

The clone was made at commit d2f6113 (the interface's readback place) with an empty build folder, the locked limits
beside it and an empty HOME, and ``make -j4 signoff`` started at 22:32. It was brought to commit baa4c8a (case C)
while the lane was being built, before any changed file was read. Once run top-r143 showed its global route, the
make was stopped at 23:41 in the top's global route, with the lane built and signed off (SIGNOFF PASS, 27 passed,
with ``--record``), and ``make -j4 signoff`` started again at commit b769377, release 1.4.3. Its stamps compare
content, so the lane's layout was kept as built, its views were written again with the new limit, and the top was
built from synthesis. The second make took 134 minutes and ended with exit status 0.

Verdicts
--------

Each as it came out, in the order they ran.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make -j4 signoff`` at b769377, lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed
   * - the same make, ECO stage
     - offset step PASS, 0 of 16 offsets outside the plan; swap step PASS, 26 cells to LVT, setup +18.31 ps at SS,
       hold +12.1 ps at FF on the stage's own extraction; slew step PASS, 5 drivers resized, 0 routing violations
   * - the same make, top sign-off with ``--record``
     - SIGNOFF PASS, 29 passed; setup +17.9 ps at SS, hold +12.7 ps at FF
   * - the same make, project scripts (``make -k signoff-scripts``)
     - every script passed and each bad case was refused, the resistive top SPEF and the test-mode copy of the RTL
       included; flat timing: core_clk insertion 569.6 ps and skew 70.2 ps at SS, all 16 SRAM offsets within the
       plan, worst lane input 218.6 ps at its first cell; the make exited 0
   * - ``signoff run signoff/qrd_lane.toml --release``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/qrd_top.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``make handoff HANDOFF_LANE_RUN=lane-rel143 HANDOFF_TOP_RUN=top-rel143``
     - every view built and read back (25 read-backs); the manifest gives commit b769377 with sign-off PASS for both
       runs and one changed path, runs/signoff.csv, which ``--record`` rewrote and the records' commit carries. The
       lane's models carry the 250 ps limit on each of their 201 input pins
   * - ``make handoff-bad``
     - each broken view was refused. Its first call, without the run names, stopped at the makefile's demand for
       them; the second, with them, passed

The tool's own verdict lines of the release build:

.. code-block:: text

   SIGNOFF PASS qrd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qrd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS 0 cells added, 5 resized, 0 routing violations, 36 min
   lane input slew, worst kit cell input inside the lane, limit 320 ps
     804 lane input pins, 0 over the limit; the worst:
     u_lane3/cfg_addr[2]                218.6 ps at u_lane3/hold7511/A

The generated tables of *Alzey-QRD offset schedule* and *Alzey-QRD integration notes* were written from this build
(``make offset-table outline-table TABLE_RUN=top-rel143``) into the working checkout, and the pictures
runs/top-rel143.png and runs/top-rel143-clock.png by ``make top-pictures``.

Against release 1.4.2 (runs lane-r142 and top-r142d):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.2
     - release 1.4.3
   * - lane inputs over the kit's 320 ps at their first cells, worst (flat, SS)
     - 79 of 804, 908.3 ps
     - 0 of 804, 218.6 ps
   * - setup at SS, hold at FF: top (sign-off)
     - +17.1 ps, +10.7 ps
     - +17.9 ps, +12.7 ps
   * - flat core_clk skew, insertion at SS
     - 80.8 ps, 538.7 ps
     - 70.2 ps, 569.6 ps
   * - SRAM offsets, SS and FF
     - 93.3 to 111.5 ps, 59.7 to 68.6 ps
     - 92.9 to 113.4 ps, 63.9 to 67.6 ps
   * - port skew (sign-off)
     - 14.2 ps
     - 27.7 ps
   * - top cell area, power at the workload
     - 2,389.8 um2, 91.47 mW
     - 2,439.9 um2, 91.64 mW
   * - top hold buffers, spare cells
     - 6.68%, 0.92%
     - 6.61%, 0.90%
   * - top coverage (lines, branches), mutants
     - 100.0%, 99.1%; 29 of 30, 19 of 20
     - 100.0%, 99.7%; 30 of 30, 19 of 20

The lane's sign-off figures in runs/signoff.csv did not change.
