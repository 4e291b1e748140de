Clean-checkout build of release 1.4.1
=====================================

Runs lane-rel141 and top-rel141 are release 1.4.1 built from a fresh clone with an empty build folder on a 15-core
machine, with the locked limits beside the clone and an empty HOME. ``make -j4 signoff`` built the lane and the top
from RTL to GDS, took the routed top through the ECO stage (the SRAM offset step, the Vt-swap step for setup and
hold, and the slew step), signed off both levels with ``--record`` and ran every project script. ``make handoff`` and
``make handoff-bad`` followed in the same clone, and ``signoff run --release`` ran on each level with its own output
folder (build/release/NAME).

How the build ran
-----------------

The clone was made at commit 728545e, while run top-r14h was still being routed in the working build. It was brought
to commit d95be0c (the unit picture and the offset step count the global-route balance's pads) while the lane was
being built, before any changed file was read, and to commit 1aaf3a1 (the ECO stage's slew step) while the top was
being routed. A running make keeps the rules it has read, so that make was stopped as the ECO stage began and
``make -j4 signoff`` started again at 1aaf3a1. Its stamps compare content, so the lane and the top up to detailed
routing were kept as built, and the lane's sign-off ran again. Commit 1aaf3a1 is release 1.4.1. The second make took
61 minutes and ended with exit status 0.

The build is the same design as run top-r14h: the sign-off figures of ``--record`` equal those of run top-r14h's
partial sign-off (setup +24.9 ps, hold +9.7 ps), the slew step resized the same 16 drivers and routed them to 0
violations in 32 minutes, and flat timing gave the same clock figures. The lane's figures in runs/signoff.csv did
not change.

Verdicts
--------

Each as it came out, in the order they ran.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - first ``make -j4 signoff``, lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed, lock compared; the make was stopped afterwards as the top's ECO stage began
   * - ``make -j4 signoff`` at 1aaf3a1, lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed
   * - the same make, ECO stage
     - offset step PASS, 0 of 16 offsets outside the plan after one pass (two SRAM branches to RVT); swap step: 9
       cells to LVT, setup +31.9 ps at SS, hold +1.2 ps at FF on the stage's own extraction, its own FAIL on the
       +5 ps hold target (seven endpoints in shift mode); slew step PASS, 16 drivers resized, 0 routing violations
   * - the same make, top sign-off with ``--record``
     - SIGNOFF PASS, 29 passed; setup +24.9 ps at SS, hold +9.7 ps at FF
   * - the same make, project scripts (``make -k signoff-scripts``)
     - every script passed and each bad case was refused; flat timing: core_clk insertion 571.0 ps and skew 68.1 ps
       at SS, all 16 SRAM offsets within the plan; the make exited 0
   * - ``signoff run signoff/qrd_lane.toml --release``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/qrd_top.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``make handoff HANDOFF_LANE_RUN=lane-rel141 HANDOFF_TOP_RUN=top-rel141``, ``make handoff-bad``
     - every view built and read back (25 read-backs), each broken view refused; the manifest was written again
       after the two generated documents that ``make offset-table`` and ``make outline-table`` had rewritten in the
       clone were restored, and then gives commit 1aaf3a1 with sign-off PASS for both runs and one changed path,
       runs/signoff.csv, which ``--record`` rewrote and commit 748b8cb carries

``make eco-slew-bad``, the slew step's bad case, came after the release (commit 244c770) and was run in the working
build on run top-r14h, where its report failed as it must (80 nets left over a 200 ps limit).

Against release 1.4's clean build (runs lane-rel14 and top-rel14, commit b1fa6af):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.4.1
   * - flat core_clk skew, insertion at SS
     - 125.4 ps (limit 100, missed), 556.5 ps
     - 68.1 ps, 571.0 ps
   * - top registers, lanes' registers from the clock pin at SS
     - 461.0 to 556.5 ps, 431.1 to 483.6 ps
     - 532.1 to 571.0 ps, 502.8 to 550.3 ps
   * - SRAM offsets, SS and FF
     - 83.3 to 97.0 ps, 56.7 to 72.5 ps
     - 92.3 to 103.8 ps, 62.3 to 69.1 ps
   * - setup at SS, hold at FF: top (sign-off)
     - +22.3 ps, +1.4 ps
     - +24.9 ps, +9.7 ps
   * - top cell area, hold buffers, clock tree cells
     - 2,371.9 um2, 6.70%, 531
     - 2,397.0 um2, 7.15%, 654
   * - port skew at SS, register clock slew at TT (top)
     - 48.5 ps, 52.4 ps
     - 13.5 ps, 51.6 ps
   * - power at the workload, the top with its lanes
     - 91.19 mW
     - 91.45 mW

The generated tables of *Alzey-QRD offset schedule* and *Alzey-QRD integration notes* come from this build (``make
offset-table TABLE_RUN=top-rel141`` and ``make outline-table TABLE_RUN=top-rel141`` in the clone). The layout
pictures runs/top-rel141.png and runs/top-rel141-clock.png are ``make top-pictures`` on the routed top after the ECO
stage.

.. image:: top-rel141.png
