Release 1.3: the readback slot fix as an ECO on the routed top
================================================================

The fault
---------

*Alzey-QRD interface*, section Output priority and drops, frees a queue place in the cycle after the edge that
transfers a packet's last beat, so that a packet formed at the next edge takes it. The event, score and error queues
do so. The readback slot of release 1.2 did not: the decoder slice reports the release at edge X, the edge that sends
the READBACK's last beat, but the slot's ``busy`` clears only at X + 1, and the configuration block tests ``busy``
alone. A read whose READBACK forms at X + 1 was rejected with error 0x03.

The bench run ``readback_edge`` (the frozen bench with the ECO's test patch) forms every read kind at X, X + 1 and
X + 2 with ``dec_ready`` held high and toggling. On the RTL of release 1.2 it failed the eight X + 1 cases, as
sign-off's bench check printed it (run in ``build/checks/qrd_top_eco.released``):

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 18 s
           fail run/test=readback_edge: BENCH FAIL readback_edge: top REG_READ of unit 4 formed at X+1, dec_ready
           high: ERROR 8403000400000004 where the read should be served; 0 READBACK packets for the read, one
           expected; READBACK_REJECTS 1, 0 expected; STATUS 04, 00 expected

The RTL fix (eco/readback_release.patch) lets the slot read as free in the cycle of its release:
``busy = taken && !release_slot``, with the register renamed ``taken``. The request branch already wins over the
release, so a read at the next edge takes the slot. With the fix the bench passes 18 of 18, coverage passes, and the
mutant check keeps its one known survivor (106), in CI as in this run. The released RTL stands in the ECO's sign-off
configuration as a fault that the bench must catch.

The ECO
-------

The patch (eco/readback_release.tcl) is two cells, written as plain network edits: an inverter on the READBACK's
done tag and an OR of the slot flop's inverted output with it, which takes every functional load of the flop. The
scan chain keeps the flop's own output. The same script applied it to release 1.2's synthesized netlist (the
sign-off netlist of release 1.3) and to the routed top after the SRAM offset stage. A third cell raised the
``dec_ready`` margin (below). New cells go into filler sites near their pins, and no other cell moves. Only the
changed nets lose their wires before an incremental global route and a detailed route.

The first routed ECO (run top-r13-open) looked clean and was wrong. OpenROAD's ``make_net`` gave each new net a numbered
name, so ``connect_pin`` by the plain name found no net and passed over the pins without a word. The new cells' outputs
and the six moved loads were left open, and the stage's own check, which asked sta whether each new pin had a net,
passed. Sign-off caught it: gate simulation of the routed netlist failed all ten runs (``second decoder beat after core
reset is 8b00000000000000``), and equivalence found 388 registers whose next state differed from the synthesized
netlist. The patches now use the net object that ``make_net`` returns, and both the patch step and the stage refuse a
new pin that is alone on its net, or a pin that lost its net.

The detailed router stopped in the first session with ``[ERROR DRT-1231] Pin u_config.score_drops\[11\]$_SDFF_PN0_/SE
does not have access point``, on a scan enable net that the patch did not touch, and a failed detailed route leaves
the database without most of its wires. The stage then names that net, and the next session reroutes it with the
patched nets. The second session routed clean.

The router did not keep to the changed nets. It also rerouted wires of neighbouring nets, 71 clock nets among them,
including the root net and the SRAM branches. So the SRAM offset stage runs again on the patched top, with its own
script, and its result (variant r13) is the routed top of release 1.3.

The stage report of the second routed ECO (run top-r13a, ``fix_stage.txt`` and ``fix_compare.txt``):

.. code-block:: text

   cells added
     eco_readback_release_inv         INVx1_ASAP7_75t_L      at (215.028, 198.990) um
     eco_readback_busy_or             OR2x2_ASAP7_75t_L      at (135.756, 191.700) um
     eco_dec_ready_buffer             BUFx12f_ASAP7_75t_L    at (216.378, 172.260) um
   detailed route 2032 s
   PASS 3 cells added, 0 resized, 0 routing violations, 34 min
   instances: 115575 before, 115579 after
     added, not fillers: 3
     removed, not fillers: 0
     resized: 0
     moved: 0
   nets: 18705 before, 18708 after
     pins changed: 3 _00123_ _00129_ _07823_
     wires changed: 106
     clock nets among them: 71
   wires changed beyond the nets that the stage rerouted: 102

No cell other than fillers moved or left, and sign-off's frozen check passed on placement, pins, ports, the outline
and the clock tree. The wires did not stay put: 102 nets beyond the rerouted ones changed, 71 of them clock nets. The
SRAM offset stage measured all 16 offsets within the plan again, each within 0.5 ps of release 1.2's, and swapped
nothing.

Margin on ``dec_ready``
-----------------------

In release 1.2 the slice's ``out_free`` gate (``_19240_``, a NOR2x2 beside the input buffer) drove 63 um of wire to
the two BUFx12f that fan it out to the port register's enables, 31.9 fF with a 169 ps slew at SS, and 52 ps went in
the wire alone. The ECO puts a BUFx12f beside the gate to drive that wire (eco/dec_ready_margin.tcl). Setup at SS
rose from +5.4 ps to +22.0 ps at sign-off (run top-r13a).

The gate then drives only its near loads, and it reached the spare entry's valid flop early. Run top-r13a failed hold
on that one path: -9.6 ps at FF in functional mode, -12.1 ps at FF and -2.7 ps at TT in shift mode, ``dec_ready`` to
``u_arbiter.u_slice.spare_valid``. The path has 231 ps of setup at SS, so the patch now puts three of the flow's hold
buffers (BUFx2, RVT) ahead of the flop's D pin, by the flop. Run top-r13 (six cells, 110 nets with changed wires,
105 of them beyond the rerouted ones, 71 clock nets, all 16 offsets within the plan) then gave SIGNOFF PASS with 31
checks passed: setup +22.0 ps at SS and hold +4.8 ps, the worst of all corners and both modes. Every project script
passed on it, each also on its bad input.


Equivalence
-----------

eqy compares each patched netlist with the flow's synthesis of the fixed RTL, with the lanes, SRAMs and clock gates as
black boxes, scan held functional, and registers matched by name (the renamed slot register by a rename in the
configuration, eco/readback_release.eqy). Two setups failed first and are not used. With eqy's sat strategy the check
passed the unpatched netlist of release 1.2, and it still did with every setting tried, so the proof runs on the
sby strategy. And eqy cut its partitions at names that the synthesis tool made up (``_22673_.B``), which mean
different nets in the two netlists, and at an SRAM's address pin that the address counter also reads in one netlist
only, so every name but the ports, the registers' state and the black boxes' pins is hidden, and a kept buffer stands
before each black-box input.

.. list-table::
   :header-rows: 1

   * - netlist under test
     - make target
     - result
   * - release 1.2's synthesis with the patch (sign-off netlist of release 1.3)
     - ``equiv-fix``
     - DONE (PASS): 4,134 partitions proved, 6.5 min at eight jobs
   * - routed netlist of run top-r13a
     - ``equiv-fix-routed``
     - DONE (PASS): 4,134 partitions proved, 6.8 min
   * - release 1.2's synthesis, unpatched (bad input)
     - ``equiv-fix-bad``
     - refused: 93 partitions not equivalent, among them the history and kernel controllers' read registers and
       the READBACK_REJECTS counter

Sign-off's own equivalence and RTL checks passed on runs top-r13a and top-r13. The routed netlist of run top-r13,
with the three hold buffers, was proved too (``equiv-fix-routed``, DONE (PASS), 4,134 partitions).

Figures
-------

Sign-off at SS with 5% OCV (hold the worst of all corners and both modes), from runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (top-route8, top-rebuild)
     - top-r13a
     - top-r13
   * - setup_slack_ns
     - 0.005429
     - 0.021962
     - 0.021959
   * - hold_slack_ns
     - 0.004888
     - -0.01207
     - 0.004785
   * - cell_area_um2 (the top's own cells)
     - 2,373.81
     - 2,374.21
     - 2,374.4
   * - power_mw
     - 97.6331
     - 97.6336
     - 97.634
   * - wire_length_um
     - 362,233
     - 362,278
     - 362,280
   * - verdict
     - PASS
     - FAIL (slack)
     - PASS, 31 passed

The tool's verdict lines, from ``signoff run signoff/qrd_top_eco.toml --record``:

.. code-block:: text

   first routed ECO (run top-r13-open)
   FAIL  equiv        5 of 6 items passed, 100 s
           fail registers: 388 of 2383 registers' next states differ from the synthesised netlist
   FAIL  gatesim      10 of 20 items passed, 296 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (30 errors), after: ERROR
           18.500 ns [workload] second decoder beat after core reset is 8b00000000000000 (last 1), not a MARKER

   run top-r13a
   FAIL  slack        39 of 42 items passed, 44 s
           fail hold/shift/FF: -0.01207 ns (at least 0), dec_ready to u_arbiter.u_slice.spare_valid$_SDFF_PN0_/D
   SIGNOFF FAIL qrd_top_eco (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, record

   run top-r13
   PASS  slack        42 of 42 items passed, 63 s
   SIGNOFF PASS qrd_top_eco: 31 passed; not applicable: antenna, rebuilt, record

The layout picture of run top-r13 is runs/top-r13.png, with its clock tree in runs/top-r13-clock.png.

What was not run
----------------

This record covers the working build. Release 1.3 was then built from a clean checkout at commit 8973760, with the same
layout, and gave SIGNOFF PASS with ``--record`` and ``--release`` at both levels and passed ``make handoff`` (runs
lane-rel13 and top-rel13, record *Clean-checkout build of release 1.3*). The flow of this session's build is that of
commit 3120fc4 for the base; the ECO stage, the offset stage again and the checks ran at the commits that add them.

The lane's fast view, written again after the hand-off refactor, was not byte-equal to the one the top's build had
read an hour earlier, and two more writes since agree with the new one. Its new checksum made the top's stages look
out of date, and a make rewrote the floorplan, placed (byte-equal to before) and clock tree databases before it was
stopped at global route. The base's routed databases were kept, and the ECO ran with make told to keep them
(``make -o``).
