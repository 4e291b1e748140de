Top of release 1.4.2
====================

Runs top-r142a to top-r142d built the top with the two repairs of release 1.4.2 from an empty build folder on a new
machine: the port gates with their copies of the reset synchronizer, and the hold-back of SCORES packets with the
round forecast (commits b05a662 and 9beffcf). The lane was built again from the same folder as run lane-r142, whose
RTL is release 1.4.1's and whose sign-off figures in runs/signoff.csv did not change (SIGNOFF PASS, 27 passed with
``--record``, 28 with ``--release``).

Synchronizers merged
--------------------

The first placement of commit b05a662 had +31.4 ps at SS with ideal clocks, and its worst path ran from
``u_arbiter.u_slice.u_port_reset.stage2_q`` to ``seq_ready``. Synthesis had merged the top's reset synchronizer and
the three port copies into one pair of flops, since all four take the same clock and pin, and kept the slice's name,
so the west port was gated from the east end. The run was stopped in global route, and commit 9beffcf makes the four
``reset_sync_kept``, reset_sync with a keep attribute on its process, which keeps 8 synchronizer flops in the netlist
where the merge left 2. The lanes keep ``reset_sync``, so their RTL is unchanged.

Global route
------------

Run top-r142a placed at +34.8 ps at SS with ideal clocks. The first global route needed 10 extra iterations for no
overflow, with its horizontal overflow at iteration 5 (220 gcells) over the macro stacks between lanes 1 and 2 and
between lanes 2 and 3, where M6 is the only horizontal layer. The slew repair after it found 468 violations against
its 20% margin and added 794 buffers in 435 nets, and the incremental route that follows ended with overflow
(GRT-0116), which stops the stage. Run top-r142b, with M6 and M7 reduced by 5% instead of 10%, ended the same way.

Trial routes of the same clock tree in a folder of their own, each through the first route, the slew repair and the
incremental route:

.. list-table::
   :header-rows: 1

   * - trial
     - slew repair
     - incremental route
   * - slew margin 0 instead of 20%
     - 257 violations, 392 buffers
     - overflow (GRT-0115)
   * - M2 to M5 reduced by 15% instead of 25%
     - 518 violations, 872 buffers
     - overflow (GRT-0115)
   * - M6 and M7 not reduced
     - 363 violations, 584 buffers
     - no overflow

With M6 and M7 unreduced the first route keeps the crossing buses on M6 instead of detouring them, and the repair has
less to do. Only the power straps stand on M6 and M7, and global route sees them as blockages on their own, so commit
2ab8a2c keeps the two layers' whole capacity in this stage.

Hold at the input ports
-----------------------

Run top-r142c routed with the unreduced layers. Global route ended at +23.0 ps setup at SS and +15.0 ps hold at FF,
the clock balance left the top's registers and the lanes' means within 34.6 ps, and detailed routing ended with 0
violations. The ECO stage's offset step left all 16 SRAM offsets in the plan, but its own extraction put hold at FF
far below the flow's figure on the paths from the input ports:

.. code-block:: text

   hold   at FF, func  worst   -16.34 ps, 41 endpoints under the target
   hold   at FF, shift worst   -24.28 ps, 75 endpoints under the target
   hold pass 2: 113 endpoints under the hold target, and no cell of that Vt on their paths

The endpoints were the receiver's beat register behind ``seq_data`` and ``seq_last`` (63 in shift) and the lanes'
``scan_in`` pins. The Vt swaps cannot mend that much, so the run was stopped. Its slew step also left one net over the
limit, 330.5 ps behind an ``AO22x1``, which the step could not resize because it resized buffers and inverters only.

Commit 55d9f4a gives global route's last hold repair 40 ps more hold on the paths from the sequencer and scan inputs,
by lowering their minimum input delays for that repair and setting them back from the stage's SDC afterwards, and
lets the slew step climb the drives of any combinational kit cell (with a fix in commit 5179127). On run top-r142c's routed top the step then
resized the AO22x1 to AO22x2 and left no net over the limit.

Run top-r142d
-------------

The same placement and clock tree. The stage's own lines:

.. code-block:: text

   port hold margin: worst hold from the sequencer and scan inputs 22.9 ps before
   port hold margin: -17.1 ps with the inputs 40 ps earlier
   port hold margin: 19.2 ps after the repair
   port hold margin: 59.2 ps with the inputs set back

Global route ended at +23.0 ps setup at SS and +15.0 ps hold at FF, with hold buffers at 6.68% of the cell area
(6.03% in run top-r142c).

Detailed routing ended with 0 violations. The ECO stage's three steps:

.. code-block:: text

   PASS 0 of 16 offsets outside the plan, Vt swaps on the routed wires, no routing, 0 min
   hold   at FF, shift worst     1.36 ps, 3 endpoints under the target
   PASS 0 cells to LVT and 3 to RVT; worst setup 17.0 ps at SS with 0 endpoints under the target, worst hold 7.43 ps at FF with 0 under the target, 1 min
   PASS 0 nets left over the limit, 22 drivers to resize
   PASS 0 cells added, 22 resized, 0 routing violations, 33 min

Sign-off of the top with ``--record`` and ``--release``:

.. code-block:: text

   SIGNOFF PASS qrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qrd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project script passed and refused its bad input, the new flat-timing case among them:

.. code-block:: text

   flat timing fails in mode func at SS: adc_clk0 hold WNS -1089.5 ps, adc_data0 hold slack -1089.5 ps on 48 pins
   flat_timing.tcl rejected the missing SPEF, the broken link, the open lane input, the short SPEF and the early converter bus as expected
   PASS core_clk insertion 538.7 ps, limit 600 at SS
   PASS core_clk skew 80.8 ps, limit 100 at SS

``make targets-top``, ``targets-lane`` and ``targets-bad`` ran after the top's sign-off, which their reports read,
and the other scripts beside it. The layout pictures are runs/top-r142d.png and runs/top-r142d-clock.png.

Against release 1.4.1's clean build (run top-rel141):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1
     - release 1.4.2
   * - setup at SS, hold at FF (sign-off)
     - +24.9 ps, +9.7 ps
     - +17.1 ps, +10.7 ps
   * - ECO stage: cells to LVT, drivers resized for slew
     - 9, 16
     - 0, 22
   * - flat core_clk insertion, skew at SS
     - 571.0 ps, 68.1 ps
     - 538.7 ps, 80.8 ps
   * - SRAM offsets at SS, FF
     - 92.3 to 103.8 ps, 62.3 to 69.1 ps
     - 93.3 to 111.5 ps, 59.7 to 68.6 ps
   * - cell area, hold buffers
     - 2,397.0 um2, 7.15%
     - 2,389.8 um2, 6.68%
   * - synthesized cells, power
     - 12,989, 91.45 mW
     - 13,090, 91.47 mW
   * - top coverage, lines and branches
     - 99.8%, 99.0%
     - 100.0%, 99.1%
   * - top mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

The top's setup margin fell by 7.8 ps. Its worst path at sign-off runs from ``core_rst_n`` to ``seq_ready``, the
pin's own arm of the port gate, which is timed as a 1 ns path from the pin; release 1.4.1's worst path was not kept
to compare with. Mutant 21,
the new survivor, is in the README's known weaknesses. The lanes' input slews were not measured on this layout.
