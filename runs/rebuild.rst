Clean-checkout rebuild of release 1.2
=====================================

Runs lane-rebuild and top-rebuild are one ``make -j4 signoff``, started in a fresh clone of commit ce9fa00 with an
empty build folder on a 15-core machine. They rebuilt both levels from RTL to GDS, took the routed top through the
ECO stage, ran each level's whole sign-off with ``--record``, and ran every project script. ``make handoff`` and
``make handoff-bad`` followed in the same clone, and ``signoff run --release`` ran on each level with its own output
folder. The clone's work tree stayed clean: the figures that the two ``--record`` runs wrote to runs/signoff.csv are
the ones already committed.

The rebuild is the same design as runs lane-route2 and top-route8
------------------------------------------------------------------

The flow logs give equal database checksums for the lane at every stage from placement to detailed route, and for
the top up to the clock tree. From global route on, the top's database checksums differ, while its timing report at
global route, its routed wire length as the router reports it (362,232 um) and its via count (208,794) are equal. The written DEF, Verilog and
SPEF of the routed top, before and after the ECO stage, are equal line for line to those of run top-route8 once their
date lines are left out, and the ECO stage made the same four pairs of swaps with the same offsets. So every figure of
runs lane-route2 and top-route8 stands for the rebuild as well.

.. code-block:: text

   stage            lane-route2 / lane-rebuild    top-route8 / top-rebuild
   3_5_place_dp     59486f6b / 59486f6b           772ad3f2 / 772ad3f2
   4_1_cts          c4a3091d / c4a3091d           5e14a096 / 5e14a096
   5_1_grt          3238ed89 / 3238ed89           c51011c9 / 1a7f2905
   5_2_route        72d8c7b3 / 72d8c7b3           63ee1ba7 / 85b9435e
   top routed DEF, Verilog, SPEF, base and ECO     equal apart from date lines

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make -j4 signoff``, lane sign-off with ``--record``
     - SIGNOFF PASS, 26 passed. The clone had no locked limits beside it when this run started, so its lock check
       was not applicable; the lane's ``--release`` run below compared them.
   * - ``make -j4 signoff``, ECO stage
     - PASS, 0 of 16 offsets outside the plan after one pass of Vt swaps, no routing
   * - ``make -j4 signoff``, top sign-off with ``--record``
     - SIGNOFF PASS, 29 passed, lock compared
   * - ``make -j4 signoff``, project scripts
     - every check passed, and each rejected its bad input: ``xcheck-bad``, ``scan-shift-bad``, ``flat-timing-bad``, ``offset-table-bad``, ``targets-bad``
   * - ``signoff run signoff/qrd_lane.toml --release``
     - SIGNOFF PASS, 28 passed, lock compared
   * - ``signoff run signoff/qrd_top.toml --release``
     - SIGNOFF PASS, 30 passed, lock compared
   * - ``make handoff``, ``make handoff-bad``
     - every view built and read back (22 read-backs), each broken view refused, and the manifest, generated at commit ce9fa00 with a clean work tree, gives sign-off PASS for both runs

The tool's own lines, as the runs printed them:

.. code-block:: text

   make -j4 signoff, lane:
   SIGNOFF PASS qrd_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   make -j4 signoff, ECO stage:
   PASS 0 of 16 offsets outside the plan, Vt swaps on the routed wires, no routing, 1 min
   make -j4 signoff, top:
   SIGNOFF PASS qrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run signoff/qrd_lane.toml --release:
   SIGNOFF PASS qrd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/qrd_top.toml --release:
   SIGNOFF PASS qrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's figures before (runs lane-route2 and top-route8, as committed in runs/signoff.csv) and after the rebuild.
The ``--record`` runs rewrote runs/signoff.csv byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route2
     - lane-rebuild
     - top-route8
     - top-rebuild
   * - setup slack at SS (ps)
     - +15.3
     - +15.3
     - +5.4
     - +5.4
   * - hold slack, worst corner and mode (ps)
     - +7.6
     - +7.6
     - +4.9
     - +4.9
   * - cell area (um2)
     - 6,519.1
     - 6,519.1
     - 2,373.8
     - 2,373.8
   * - wire length (um)
     - 186,134
     - 186,134
     - 362,233
     - 362,233
   * - power at the workload (mW)
     - 15.874
     - 15.874
     - 97.633
     - 97.633
   * - synthesized cells
     - 45,940
     - 45,940
     - 12,854
     - 12,854

The hand-off views of the rebuild have the same GDS and netlists as those of runs lane-route2 and top-route8. Their
LEF, Liberty and SDC differ only in the run named in their first lines, and each Liberty model holds the same lines
with some of the timing groups of ``scan_en`` in another order, so ``write_timing_model`` does not fix the order of
those groups from one session to the next. Sorted, the lines are equal.

Times on the machine, from the logs: the lane's flow to GDS took 84 minutes; the top's, which waits for the lane's
views, took 107 minutes, with its detailed route at 65 minutes on eight threads beside the lane's sign-off; the ECO
stage with its GDS 6 minutes; the top's sign-off 44 minutes; the project scripts 8 minutes. The whole ``make -j4
signoff`` took 250 minutes. ``make handoff`` and ``make handoff-bad`` took 18 minutes, and the top's
``--release`` run, beside them, 72 minutes on four threads.
