Clean-checkout build of release 1.4
===================================

Runs lane-rel14 and top-rel14 are release 1.4 built from a fresh clone with an empty build folder on a 15-core
machine, with the locked limits beside the clone and an empty HOME. ``make -j4 signoff`` built the lane and the top from
RTL to GDS, took the routed top through the ECO stage (the SRAM offset step, then the Vt-swap step for setup and hold),
signed off both levels with ``--record`` and ran every project script. ``make handoff`` and ``make handoff-bad``
followed in the same clone, and ``signoff run --release`` ran on each level with its own output folder
(build/release/NAME).

How the build ran
-----------------

The clone was made at commit b61cbf9, and its first make built the lane to its views and signed it off (SIGNOFF PASS,
27 passed) while the working build's top (run top-r14f) was still being checked. The flat clock targets of run
top-r14f then failed on the core_clk skew, and the make was stopped in the top's detailed route to try a repair (commit
428e1be, run top-r14g). That repair was backed out (commit b1fa6af, record *Top of release 1.4 routed*), and the clone
was brought to commit b1fa6af, whose lane inputs equal those of b61cbf9, and ``make -j4 signoff`` ran again. Its
stamps compare content, so the lane's stages were kept as built at b61cbf9 and the top was rebuilt from its clock tree
on, since the layout settings had changed in between and changed back. Both sign-offs ran again at b1fa6af. Commit
b1fa6af is release 1.4.

The build is the same design as runs lane-r14 and top-r14f
----------------------------------------------------------

The lane's routed DEF and netlist and its three Liberty views are byte-equal to those of the working build's run
lane-r14. The top routed with 0 violations, the offset step passed in one pass of swaps (SS 83.3 to 97.0 ps, FF 56.7
to 72.5 ps by flat timing), and the swap step swapped the same ten cells as in run top-r14f. Sign-off's ``--record``
runs rewrote runs/signoff.csv byte for byte, so every sign-off figure of runs lane-r14 and top-r14f stands for release
1.4. Flat timing read the same SS figures as on run top-r14f; at FF, where the script reports the skew without
judging it, it gave 98.5 ps here, and the offsets at FF 56.7 to 72.5 ps. The working build's FF report of run top-r14f
gave 57.7 ps and offsets of 57.5 to 70.3 ps; the cause of the difference was not found, and that report was not kept.

Verdicts
--------

Each as it came out, in the order they ran.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - first ``make -j4 signoff`` at b61cbf9, lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed, lock compared; stopped afterwards in the top's detailed route
   * - ``make -j4 signoff`` at b1fa6af, lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed
   * - the same make, ECO stage
     - offset step PASS, 0 of 16 offsets outside the plan after one pass; swap step: 10 cells to LVT, setup +22.3 ps
       at SS, hold +1.4 ps at FF, its own FAIL on the +5 ps hold target (three SRAM write-data pins)
   * - the same make, top sign-off with ``--record``
     - SIGNOFF PASS, 29 passed
   * - the same make, project scripts (``make -k signoff-scripts``)
     - every script passed and each bad case was refused, but for ``flat-timing``: FAIL core_clk skew 125.4 ps, limit
       100 at SS; make exited 2
   * - ``signoff run signoff/qrd_lane.toml --release``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/qrd_top.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``make handoff HANDOFF_LANE_RUN=lane-rel14 HANDOFF_TOP_RUN=top-rel14``, ``make handoff-bad``
     - every view built and read back (25 read-backs), each broken view refused; the manifest was written again
       after two generated documents that ``make offset-table`` had rewritten in the clone were restored, and then
       gives commit b1fa6af with a clean work tree and sign-off PASS for both runs

Against release 1.3's clean build (runs lane-rel13 and top-rel13, commit 8973760), from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - lane cell area, outline
     - 6,519.1 um2, 72.9 x 145.8 um
     - 5,545.2 um2 (-14.9%), 66.96 x 133.92 um
   * - top cell area, die
     - 2,374.4 um2, 330.804 x 256.014 um
     - 2,371.9 um2, 306.720 x 244.110 um (-11.6%)
   * - setup at SS: lane, top
     - +15.3 ps, +22.0 ps
     - +31.4 ps, +22.3 ps
   * - hold at FF: lane, top
     - +7.6 ps, +4.8 ps
     - +8.9 ps, +1.4 ps
   * - power at the workload: a lane, the top with its lanes
     - 15.87 mW, 97.6 mW
     - 14.45 mW, 91.2 mW
   * - flat core_clk skew at SS
     - 76.5 ps
     - 125.4 ps (limit 100, missed)

The flat clock targets at SS:

.. code-block:: text

   core_clk from its pin (port load at 27.3 ps)
     top registers            2375  min  461.0  mean  517.8  max  556.5
     u_lane0 registers        3875  min  447.0  mean  470.0  max  483.6
     u_lane1 registers        3875  min  431.1  mean  454.2  max  467.8
     u_lane2 registers        3875  min  436.5  mean  459.5  max  473.1
     u_lane3 registers        3875  min  434.4  mean  457.4  max  471.0
   PASS core_clk insertion 556.5 ps, limit 600 at SS
   FAIL core_clk skew 125.4 ps, limit 100 at SS

The generated tables of *Alzey-QRD offset schedule* and *Alzey-QRD integration notes* come from this build (``make
offset-table TABLE_RUN=top-rel14`` in the clone, and ``scripts/outline_table.py`` of the commit after the release,
which accepts a DEF without a BLOCKAGES section, on the clone's routed DEF). The layout picture runs/top-rel14.png is
``make top-pictures`` on the routed top after the ECO stage.

.. image:: top-rel14.png
