Alzey-QRD release notes
=======================

A release of Alzey-QRD is one commit of this repository whose two levels, ``qrd_lane`` and ``qrd_top``, were built and
judged by the sign-off command. Each section below gives a release's commit, what changed and its verdicts, each as it
came out, newest first. Figures name the run in runs/ that made them.

Release 1.4.3
-------------

Release 1.4.3 is commit b769377. Both levels gave SIGNOFF PASS with ``--record`` (27 and 29 passed) and
``--release`` (28 and 30 passed) on runs lane-rel143 and top-rel143, built from a fresh clone with an empty build
folder and an empty HOME, every project script passed in the same clone, and ``make handoff`` built and read back the
hand-off views of both levels from it (record *Release 1.4.3*). It meets every target of its own.

What changed
~~~~~~~~~~~~

The RTL and the lane's layout are release 1.4.2's; the top is laid out again.

- The lane's models give each input pin a ``max_transition`` of 250 ps, the top's placement adds repeaters at most
  100 um apart on every signal net, and the ECO stage's slew step judges the lanes' input pins beside the kit's cell
  inputs. On release 1.4.2, 79 of the 804 lane inputs reached their first cells at more than the kit's 320 ps, up to
  908.3 ps; on release 1.4.3 none does, and the worst is 218.6 ps (*Alzey-QRD specification*, section Cell mix and
  repair).
- Flat timing fails a session in which a lane input is over the kit's limit at its first cell, and its bad cases
  include a top SPEF with 20 times the wires' resistance.
- The interface and the specification give the ports' behaviour in test mode, where each reset synchronizer passes
  its pin straight through. Case C of ``qrd_reset_edge_tb`` checks it and catches top mutant 21, and ``make
  reset-edge-test-bad`` holds ``outcome_valid`` low in test mode and must fail.
- The interface judges the readback place at the edge at which a packet acts, as the RTL does, so a place freed at
  that edge is free (*Alzey-QRD interface*, section Sequencer packets).
- The hand-off lane models carry the same input limit, and the top's placement runs again when the lane's views
  change.

Figures
~~~~~~~

The README's targets table gives release 1.4.3's figures (runs lane-rel143 and top-rel143). Against release 1.4.2 the
top's setup at SS rises from +17.1 to +17.9 ps and its hold at FF from +10.7 to +12.7 ps at sign-off, the flat
core_clk skew falls from 80.8 to 70.2 ps and the insertion rises from 538.7 to 569.6 ps, the port skew rises from 14.2
to 27.7 ps, and the top's cell area rises from 2,389.8 to 2,439.9 um2 (record *Release 1.4.3*).

What is open
~~~~~~~~~~~~

No target of the project's own is missed. Top mutant 104 survives. The lane's 250 ps leaves 70 ps for its own wire
to the first cell, an allowance that only flat timing holds (README, Known weaknesses).

Release 1.4.2
-------------

Release 1.4.2 is commit efd4cdf. Both levels gave SIGNOFF PASS with ``--record`` (27 and
29 passed) and ``--release`` (28 and 30 passed) on runs lane-r142 and top-r142d, built from an empty build folder in
the working checkout, and every project script passed on them (record *Top of release 1.4.2*), so it meets every
target of its own.

What changed
~~~~~~~~~~~~

Release 1.4.2 repairs two faults of the top's RTL and one project check; the lanes' RTL and layout are release
1.4.1's, and the lane's sign-off figures are unchanged.

- ``seq_ready``, ``dec_valid`` and ``outcome_valid`` are gated also by a copy of the reset synchronizer beside each
  port. In release 1.4.1 a core reset with no ``core_clk`` edge inside it left the old value on each port at the first
  edge after the release, while the logic behind it was still in reset, so a NOP was lost there and the next packet
  discarded. The bench ``qrd_reset_edge_tb`` (``make reset-edge``) fails seven checks on release 1.4.1's RTL and
  passes on release 1.4.2's.
- The output arbiter holds back the start of a SCORES packet while the event former forecasts a round at either of
  the next two edges. In release 1.4.1 a SCORES packet held back by ERROR packets could start just before a round and
  delay its event by 4 cycles, to 28.865 ns against the 28 ns limit. The bench case ``scores_hold`` gives 26.865 ns at
  ``late`` 0 and 1. *Alzey-QRD specification*, section Event latency, derives the budget again, with the converter
  phase, ``late`` and the wander bounded together at 6 ns by the fill check.
- Flat timing (``make flat-timing``) now fails a session in which a path group or a converter bus has negative
  slack, and its bad case includes a converter bus that misses hold.
- The top's layout flow keeps M6 and M7 unreduced at global route, gives the paths from the input ports 40 ps more
  hold in that stage's last repair, and lets the ECO stage's slew step resize any combinational kit cell (record *Top
  of release 1.4.2*).
- The interface gives the edge at which each packet acts and the other rules that its section names had left open
  (*Alzey-QRD interface*, sections Sequencer packets, Output priority and drops, History, Registers, Resets and
  Requests that meet).

Figures
~~~~~~~

The targets table below gives release 1.4.2's figures (runs lane-r142 and top-r142d). Against release 1.4.1 the
top's setup at SS falls from +24.9 to +17.1 ps and its hold at FF rises from +9.7 to +10.7 ps at sign-off, the flat
core_clk skew rises from 68.1 to 80.8 ps and the insertion falls from 571.0 to 538.7 ps, and the top's cell area
falls from 2,397.0 to 2,389.8 um2 (record *Top of release 1.4.2*).

What is open
~~~~~~~~~~~~

Release 1.4.2 was built in the working checkout from an empty build folder, not from a fresh clone, and ``make
handoff`` was not run on it, so the hand-off views are still release 1.4.1's. Top mutant 21 survives. The lanes'
input slews were not measured on its layout (README, Known weaknesses); flat timing of release 1.4.3 later put 79
of its 804 lane inputs over the kit's 320 ps at their first cells, up to 908.3 ps (record *Release 1.4.3*).

Targets
~~~~~~~

Release 1.4.2's targets table, as the README gave it while release 1.4.2 was the latest. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, routed and extracted, unless named.
Every top figure rests on the SRAMs' typical-only model, so those are estimates. Runs lane-r142 and top-r142d were
built from an empty build folder in the working checkout, the lane at commit ae1a61e and the top with its flow as at
commit 5179127 (record *Top of release 1.4.2*), and signed off with ``--record`` and ``--release``; the project
scripts ran on them at commit c722206.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run, commit
   * - core_clk setup, lane
     - 1.0 GHz
     - +31.4 ps (sign-off)
     - lane-r142, ae1a61e
   * - hold, lane
     - 0 ps
     - +25.6 / +17.2 / +10.2 ps at SS / TT / FF functional, +9.0 / +9.8 / +8.9 ps shift (sign-off)
     - lane-r142, ae1a61e
   * - core_clk setup, top
     - 1.0 GHz
     - +17.1 ps (sign-off)
     - top-r142d, 5179127
   * - hold, top
     - 0 ps
     - +26.3 / +16.5 / +10.7 ps at SS / TT / FF in both modes (sign-off); +10.7 ps at FF in flat timing; converter bus
       in shift at FF +29.7 ps (flat)
     - top-r142d, 5179127
   * - adc_clk setup
     - 500 MHz
     - +973.3 ps (flat, worst lane)
     - top-r142d, 5179127
   * - lane rate
     - at least 2 GS/s
     - 2.000 GS/s
     - bench run workload, top-r142d, 5179127
   * - last sample to event
     - at most 28 ns
     - 21.7 ns on the workload; 26.940 ns with a READBACK under way; 26.865 ns with SCORES packets held back behind
       ERROR bursts, at late 0 and 1
     - bench run workload, top-r142d, 5179127; make readback-latency, d787151 (RTL as built)
   * - lane outline
     - 1:2, 62% starting utilization
     - 66.96 x 133.92 um, starting utilization 61.73%
     - lane-r142, ae1a61e (make targets-lane)
   * - plain top channels
     - at most 8 um
     - 7.776 um, no cell in a channel
     - top-r142d, 5179127 (make targets-top)
   * - SLVT share
     - at most 28% a level
     - 0% lane, 0% top
     - lane-r142, top-r142d
   * - core_clk insertion from the top pin
     - at most 600 ps
     - 538.7 ps (flat)
     - top-r142d, 5179127
   * - core_clk skew
     - at most 100 ps
     - 80.8 ps: top registers 479.3 to 538.7 ps, lanes' 457.9 to 512.0 ps (flat)
     - top-r142d, 5179127
   * - port skew
     - at most 50 ps
     - 14.2 ps (sign-off)
     - top-r142d, 5179127
   * - adc_clkN insertion, skew
     - 350 ps, 80 ps
     - 147.8 ps, 4.9 ps (flat)
     - top-r142d, 5179127
   * - register clock slew
     - 60 ps
     - 23.1 ps lane, 36.9 ps top (sign-off, TT)
     - lane-r142, top-r142d
   * - scheduled offsets
     - at most 150 ps, within 20 ps of plan
     - all 8 within plan at both corners: SS 93.3 to 111.5 ps (plan 100), FF 59.7 to 68.6 ps (plan 55), by flat timing
     - top-r142d, 5179127 (make flat-timing)
   * - hold buffers
     - at most 8% lane, 10% top
     - 3.07% lane, 6.68% top
     - lane-r142, top-r142d (make targets-lane, targets-top)
   * - spare cells
     - about 1% of cell area
     - 637 cells, 1.00% lane; 252 cells, 0.92% top
     - lane-r142, top-r142d
   * - static IR drop
     - 1% lane, 2% top, 3% both
     - 0.427% lane, 0.503% top, 0.930% both
     - lane-r142, top-r142d
   * - power at the workload
     - none
     - 14.45 mW a lane, 91.5 mW the top with its lanes
     - lane-r142, top-r142d
   * - port budgets
     - 0.9/0.2, 0.45, 0.5, 0.55 ns
     - met at sign-off on both levels and in flat timing
     - lane-r142, top-r142d
   * - cells
     - 54,000 lane, 32,000 top (27,000 and 16,000 planned)
     - 36,968 and 13,090 synthesized
     - lane-r142, top-r142d

Release 1.4.1
-------------

Release 1.4.1 is commit 1aaf3a1. Both levels gave SIGNOFF PASS with ``--record`` and ``--release`` from a clean
checkout (runs lane-rel141 and top-rel141, record *Clean-checkout build of release 1.4.1*), and every project script
passed, so it meets every target of the project's own, the core_clk skew that release 1.4 missed included.

What changed
~~~~~~~~~~~~

Release 1.4.1 changes only the top's layout flow; the RTL, benches, lane and function are release 1.4's, and the
lane's sign-off figures are unchanged.

- The clock tree is balanced again on the global routes (record *Top clock balanced on the global routes*): the early
  subtrees of the register tree, the lanes' pins, the SRAM clock gates and the converter muxes' scan inputs are padded
  against the routed register tree before the stage's hold repair. The flat core_clk skew falls from 125.4 ps to
  68.1 ps at SS, the insertion rises from 556.5 to 571.0 ps, and the SRAM offsets stay within the plan at both
  corners.
- The ECO stage gains a slew step after its Vt swaps: pins of the kit's cells over 290 ps at SS on the stage's own
  extraction get their driver resized, placed and routed by the routing step that release 1.3's ECO brought. In
  release 1.4.1 it resizes 16 buffers; without it sign-off's electrical check failed on two pins at 364 ps against
  320 (run top-r14h).
- Hold at FF on the top rises from +1.4 to +9.7 ps at sign-off, setup at SS from +22.3 to +24.9 ps; the top's cell
  area rises from 2,371.9 to 2,397.0 um2 (123 clock pads and the resizes), power from 91.19 to 91.45 mW.

The targets table below gives release 1.4.1's figures.

What is open
~~~~~~~~~~~~

The lanes' input pins carry no slew limit, and the top drives some of them at up to 806 ps at SS (README, Known
weaknesses). No target of the project's own is missed.

Targets
~~~~~~~

Release 1.4.1's targets table, as the README gave it while release 1.4.1 was the latest. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, routed and extracted, unless named.
Every top figure rests on the SRAMs' typical-only model, so those are estimates. Runs lane-rel141 and top-rel141 are
release 1.4.1's build from a clean checkout at commit 1aaf3a1 by ``make -j4 signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run, commit
   * - core_clk setup, lane
     - 1.0 GHz
     - +31.4 ps (sign-off)
     - lane-rel141, 1aaf3a1
   * - hold, lane
     - 0 ps
     - +25.6 / +17.2 / +10.2 ps at SS / TT / FF functional, +9.0 / +9.8 / +8.9 ps shift (sign-off)
     - lane-rel141, 1aaf3a1
   * - core_clk setup, top
     - 1.0 GHz
     - +24.9 ps (sign-off), after the ECO stage's swap of nine cells to LVT
     - top-rel141, 1aaf3a1
   * - hold, top
     - 0 ps
     - +16.6 / +19.7 / +9.7 ps at SS / TT / FF functional, +36.5 / +19.8 / +9.7 ps shift (sign-off); +9.7 ps at FF in flat timing; converter bus in shift at FF +54.5 ps (flat)
     - top-rel141, 1aaf3a1
   * - adc_clk setup
     - 500 MHz
     - +975.4 ps (flat, worst lane)
     - top-rel141, 1aaf3a1
   * - lane rate
     - at least 2 GS/s
     - 2.000 GS/s
     - bench run workload, top-rel141, 1aaf3a1
   * - last sample to event
     - at most 28 ns
     - 21.7 ns on the workload; 26.940 ns at worst with a READBACK under way
     - bench run workload, top-rel141; make readback-latency, b1fa6af (RTL unchanged since)
   * - lane outline
     - 1:2, 62% starting utilization
     - 66.96 x 133.92 um, starting utilization 61.73%
     - lane-rel141, 1aaf3a1 (make targets-lane)
   * - plain top channels
     - at most 8 um
     - 7.776 um, no cell in a channel
     - top-rel141, 1aaf3a1 (make targets-top)
   * - SLVT share
     - at most 28% a level
     - 0% lane, 0% top
     - lane-rel141, top-rel141, 1aaf3a1
   * - core_clk insertion from the top pin
     - at most 600 ps
     - 571.0 ps (flat)
     - top-rel141, 1aaf3a1
   * - core_clk skew
     - at most 100 ps
     - 68.1 ps: top registers 532.1 to 571.0 ps, lanes' 502.8 to 550.3 ps (flat)
     - top-rel141, 1aaf3a1
   * - port skew
     - at most 50 ps
     - 13.5 ps at SS, 18.2 ps at FF (sign-off)
     - top-rel141, 1aaf3a1
   * - adc_clkN insertion, skew
     - 350 ps, 80 ps
     - 147.9 ps, 4.9 ps (flat)
     - top-rel141, 1aaf3a1
   * - register clock slew
     - 60 ps
     - 23.1 ps lane, 51.6 ps top (sign-off, TT)
     - lane-rel141, top-rel141, 1aaf3a1
   * - scheduled offsets
     - at most 150 ps, within 20 ps of plan
     - all 8 within plan at both corners: SS 92.3 to 103.8 ps (plan 100), FF 62.3 to 69.1 ps (plan 55), by flat timing
     - top-rel141, 1aaf3a1 (make flat-timing)
   * - hold buffers
     - at most 8% lane, 10% top
     - 3.07% lane, 7.15% top
     - lane-rel141, top-rel141, 1aaf3a1 (make targets-lane, targets-top)
   * - spare cells
     - about 1% of cell area
     - 637 cells, 1.00% lane; 252 cells, 0.92% top
     - lane-rel141, top-rel141, 1aaf3a1
   * - static IR drop
     - 1% lane, 2% top, 3% both
     - 0.427% lane, 0.493% top, 0.920% both
     - lane-rel141, top-rel141, 1aaf3a1
   * - power at the workload
     - none
     - 14.45 mW a lane, 91.4 mW the top with its lanes (83.6 mW of it in the lanes and SRAMs)
     - lane-rel141, top-rel141, 1aaf3a1
   * - port budgets
     - 0.9/0.2, 0.45, 0.5, 0.55 ns
     - met at sign-off on both levels and in flat timing
     - lane-rel141, top-rel141, 1aaf3a1
   * - cells
     - 54,000 lane, 32,000 top (27,000 and 16,000 planned)
     - 36,968 and 12,989 synthesized
     - lane-rel141, top-rel141, 1aaf3a1

Release 1.4
-----------

Release 1.4 is commit b1fa6af. Both levels gave SIGNOFF PASS with ``--record`` and ``--release`` from a clean
checkout (runs lane-rel14 and top-rel14, record *Clean-checkout build of release 1.4*). One target of the project's
own is missed: flat timing puts the core_clk skew at 125.4 ps at SS against 100, so ``make signoff`` exits with an
error on that script.

What changed
~~~~~~~~~~~~

Release 1.4 is an area recovery with the function unchanged and bit-exact with release 1.3 on the locked bench
(*Alzey-QRD design review*, rows AR1 to AR4):

- The classifier's score multipliers and the tracker's arithmetic are shared by the tones in turn (*Alzey-QRD
  specification*, section Classifier and tracker), which takes the lane from 45,940 to 36,968 synthesized cells and
  its routed cell area from 6,519.1 to 5,545.2 um2 (-14.9%). The results of all tones arrive at s + T + 2.
- Both levels carry spare-cell groups, about 1% of their cell area.
- The lane's outline is 66.96 x 133.92 um and the top's die 306.720 x 244.110 um (-11.6%), with the receiver and
  configuration decoder in the westmost column and the event former, arbiter and port slice in the eastmost.
- The classifier's check that no two passes enter the shared multipliers in one cycle starts at the first reset in
  simulation, so that the top's gate-level runs from a random power-up state pass; synthesis reads it as before.
- The top's ECO stage gains a step of Vt swaps for setup and hold after the SRAM offset step; in release 1.4 it
  swaps ten cells to LVT on ``dec_ready``'s path into the port slice and on the receiver's path to column 3's kernel
  address, and takes setup at SS from -30.6 ps (run top-r14e) to +22.3 ps.

The README's table *Release 1.4 against release 1.3* gives the figures side by side.

What is open
~~~~~~~~~~~~

The core_clk skew: routing made the top's register tree 44 ps later than the clock tree step built it, and its
eastern branch far more, while the lanes' branches stayed. Two repairs were tried and backed out, one on hold at the
lanes' scan inputs and one on the SRAM offsets and the converter bus (record *Top of release 1.4 routed*). Hold at FF
on the top is +1.4 ps.

Targets
~~~~~~~

Release 1.4's targets table, as the README gave it while release 1.4 was the latest. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, routed and extracted, unless named. Every top
figure rests on the SRAMs' typical-only model, so those are estimates. Runs lane-rel14 and top-rel14 are release
1.4's build from a clean checkout at commit b1fa6af by ``make -j4 signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run, commit
   * - core_clk setup, lane
     - 1.0 GHz
     - +31.4 ps (sign-off)
     - lane-rel14, b1fa6af
   * - hold, lane
     - 0 ps
     - +25.6 / +17.2 / +10.2 ps at SS / TT / FF functional, +9.0 / +9.8 / +8.9 ps shift (sign-off)
     - lane-rel14, b1fa6af
   * - core_clk setup, top
     - 1.0 GHz
     - +22.3 ps (sign-off), after the ECO stage's swap of ten cells to LVT
     - top-rel14, b1fa6af
   * - hold, top
     - 0 ps
     - +12.9 / +10.7 / +1.4 ps at SS / TT / FF functional, +29.9 / +10.7 / +1.4 ps shift (sign-off); +1.4 ps at FF in
       flat timing; converter bus in shift at FF +49.6 ps (flat)
     - top-rel14, b1fa6af
   * - adc_clk setup
     - 500 MHz
     - +977.1 ps (flat, worst lane)
     - top-rel14, b1fa6af
   * - lane rate
     - at least 2 GS/s
     - 2.000 GS/s
     - bench run workload, top-rel14, b1fa6af
   * - last sample to event
     - at most 28 ns
     - 21.7 ns on the workload; 26.940 ns at worst with a READBACK under way
     - bench run workload, top-rel14; make readback-latency, b1fa6af
   * - lane outline
     - 1:2, 62% starting utilization
     - 66.96 x 133.92 um, starting utilization 61.73%
     - lane-rel14, b1fa6af (make targets-lane)
   * - plain top channels
     - at most 8 um
     - 7.776 um, no cell in a channel
     - top-rel14, b1fa6af (make targets-top)
   * - SLVT share
     - at most 28% a level
     - 0% lane, 0% top
     - lane-rel14, top-rel14, b1fa6af
   * - core_clk insertion from the top pin
     - at most 600 ps
     - 556.5 ps (flat)
     - top-rel14, b1fa6af
   * - **core_clk skew**
     - **at most 100 ps**
     - **125.4 ps, missed**: top registers 461.0 to 556.5 ps, lanes' 431.1 to 483.6 ps (flat)
     - top-rel14, b1fa6af
   * - port skew
     - at most 50 ps
     - 48.5 ps (sign-off)
     - top-rel14, b1fa6af
   * - adc_clkN insertion, skew
     - 350 ps, 80 ps
     - 147.9 ps, 4.9 ps (flat)
     - top-rel14, b1fa6af
   * - register clock slew
     - 60 ps
     - 23.1 ps lane, 52.4 ps top (sign-off, TT)
     - lane-rel14, top-rel14, b1fa6af
   * - scheduled offsets
     - at most 150 ps, within 20 ps of plan
     - all 8 within plan at both corners: SS 83.3 to 97.0 ps (plan 100), FF 56.7 to 72.5 ps (plan 55), by flat timing
     - top-rel14, b1fa6af (make flat-timing)
   * - hold buffers
     - at most 8% lane, 10% top
     - 3.07% lane, 6.70% top
     - lane-rel14, top-rel14, b1fa6af (make targets-lane, targets-top)
   * - spare cells
     - about 1% of cell area
     - 637 cells, 1.00% lane; 252 cells, 0.93% top
     - lane-rel14, top-rel14, b1fa6af
   * - static IR drop
     - 1% lane, 2% top, 3% both
     - 0.427% lane, 0.493% top, 0.920% both
     - lane-rel14, top-rel14, b1fa6af
   * - power at the workload
     - none
     - 14.45 mW a lane, 91.2 mW the top with its lanes (83.6 mW of it in the lanes and SRAMs)
     - lane-rel14, top-rel14, b1fa6af
   * - port budgets
     - 0.9/0.2, 0.45, 0.5, 0.55 ns
     - met at sign-off on both levels and in flat timing
     - lane-rel14, top-rel14, b1fa6af
   * - cells
     - 54,000 lane, 32,000 top (27,000 and 16,000 planned)
     - 36,968 and 12,989 synthesized
     - lane-rel14, top-rel14, b1fa6af

Release 1.3
-----------

Release 1.3 is commit 8973760. Both levels gave SIGNOFF PASS with ``--record`` and with ``--release`` from a clean
checkout (runs lane-rel13 and top-rel13, record *Clean-checkout build of release 1.3*). The top is release 1.2's routed
top with the six cells of the ECO, and the lane is release 1.2's lane.

What changed
~~~~~~~~~~~~

Release 1.3 fixes the readback slot, which freed its place an edge later than *Alzey-QRD interface*, section Output
priority and drops, gives (review row E1). The fix came as a late functional change to the signed-off release 1.2: a
failing bench run, the smallest RTL fix, and a scripted ECO on the routed top instead of a new layout. The lanes do not
change. At the release commit the frozen RTL, bench and flow still built release 1.2, and the RTL and bench changes
were patches in eco/ that ``make eco-sources`` applied to a copy in build/eco/src, as ``ECO_RTL_PATCH`` and
``ECO_TEST_PATCH`` do on main. Main has since folded them into rtl/ and tb/
(commit 6011b1c), and release 1.3 builds from its own commit. Record *Release 1.3: the readback slot fix as an ECO on
the routed top* (run top-r13) gives the steps and figures.

- Test: bench run ``readback_edge`` puts every read kind at X, X + 1 and X + 2 around the edge X that sends a
  READBACK's last beat. It failed the eight X + 1 cases on the RTL of release 1.2 and passes with the fix, and CI ran
  the ECO's bench, coverage and mutant checks (``signoff/qrd_top_eco.toml``).
- ECO: ``make top-fix`` rebuilds release 1.2's routed top from the frozen sources, applies the gate-level patch (two
  cells) and four cells for ``dec_ready`` margin and the hold it costs in filler sites, routes the changed nets, runs
  the SRAM offset stage again and compares the layout with the base. The same patch makes the synthesized netlist of
  release 1.3.
- Equivalence: ``make equiv-fix`` and ``equiv-fix-routed`` prove the patched netlists equivalent to a synthesis of the
  fixed RTL with eqy, and ``equiv-fix-bad`` shows the proof failing on release 1.2's netlist. On main the bad case
  of the proofs is ``equiv-bad``.
- Hand-off: the top's timing models now come in scan shift mode too, their clock latency includes the lanes' trees
  from flat timing, and every model carries its supplies as ``pg_pin`` groups. ``make handoff`` built them from runs
  lane-rel13 and top-rel13 and read every view back.
- Figures: the ECO added six cells (two for the fix, one buffer for ``dec_ready`` and three hold buffers), resized and
  moved none, and changed the wires of 110 nets, 105 of them beyond the nets it rerouted (71 clock nets). Setup at SS
  rose from +5.4 ps to +22.0 ps on ``dec_ready``, and the worst hold went from +4.9 ps to +4.8 ps (FF, shift mode).

Setup at SS on the top of release 1.2 was thin: +5.4 ps on ``dec_ready`` into the decoder port slice (run top-route8),
because the slice's ``out_free`` gate drove a 63 um wire itself. Release 1.3's ECO gives that wire a buffer, which
raised setup to +22.0 ps (runs top-r13a and top-rel13), and the hold that this cost on one path is bought back with
three hold buffers.

The ECO's detailed route did not keep to the changed nets. It rewired 105 others, 71 of them clock nets with the clock
root among them, and it stopped once on a pin without access on an untouched scan enable net. The SRAM offsets were
measured again (all within the plan, within 0.5 ps of release 1.2's), and sign-off judges the whole routed top. Holding
every other wire would need the routed nets spliced into the DEF, which was not tried.

Verdicts in the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What ran for release 1.3 in the working build, at the commits that name it, each as it came out:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/qrd_lane.toml --record`` (run lane-r13, release 1.2's lane rebuilt on this machine at
       commit 3120fc4)
     - SIGNOFF PASS, 27 passed; runs/signoff.csv unchanged
   * - ``signoff run signoff/qrd_top_eco.toml --only design,bench`` on the RTL of release 1.2 with the test patch
     - FAIL, bench 17 of 18: ``readback_edge`` rejects the eight reads formed at X + 1
   * - the same with the fix
     - PASS, bench 18 of 18; coverage and mutants pass in CI
   * - ``make equiv-fix``, ``make equiv-fix-bad``, ``make top-fix-bad``
     - the patched synthesized netlist proved equivalent to the fixed RTL's synthesis; release 1.2's netlist refused
       (93 partitions not equivalent); the patch step refused a patch that names a missing pin
   * - ``signoff run signoff/qrd_top_eco.toml --record`` on the first routed ECO
     - SIGNOFF FAIL: gate simulation and equivalence caught the new cells' open outputs (record *Release 1.3: the
       readback slot fix as an ECO on the routed top*)
   * - the same on run top-r13a
     - SIGNOFF FAIL, 30 passed, failed slack: hold at FF -12.1 ps on ``dec_ready`` into the spare entry's valid flop,
       which the faster slice gate caused; setup +22.0 ps at SS
   * - ``signoff run signoff/qrd_top_eco.toml --record`` on run top-r13 (the three hold buffers added)
     - SIGNOFF PASS, 31 passed: setup +22.0 ps at SS, hold +4.8 ps, frozen placement and clock tree, gate simulation
       on both netlists, equivalence, the released RTL caught as a fault
   * - ``make equiv-fix-routed``, ``eco-compare-bad`` on run top-r13
     - the routed netlist proved equivalent to the fixed RTL (4,134 partitions); the layout comparison refused a DEF
       without nets
   * - project scripts on run top-r13: ``xcheck``, ``scan-shift-lane``, ``scan-shift-top``, ``flat-timing``,
       ``targets-lane``, ``targets-top``, with ``xcheck-bad``, ``scan-shift-bad``, ``flat-timing-bad``,
       ``offset-table-bad``, ``targets-bad``
     - every check passed and each rejected its bad input; flat timing: setup +15.3 ps at SS (inside a lane), hold
       +7.1 ps at FF, core_clk insertion 537.6 ps and skew 76.5 ps, all 8 SRAM offsets within plan

Targets
~~~~~~~

Release 1.3's targets table, as the README gave it while release 1.3 was the latest. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, routed and extracted, unless named. Every top
figure rests on the SRAMs' typical-only model, so those are estimates. Runs lane-rel13 and top-rel13 are release
1.3's build from a clean checkout at commit 8973760 by ``make -j4 signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run, commit
   * - core_clk setup, lane
     - 1.0 GHz
     - +15.3 ps (sign-off)
     - lane-rel13, 8973760
   * - hold, lane
     - 0 ps
     - +29.6 / +19.9 / +7.6 ps at SS / TT / FF functional, +19.1 / +12.6 / +7.6 ps shift (sign-off)
     - lane-rel13, 8973760
   * - core_clk setup, top
     - 1.0 GHz
     - +22.0 ps (sign-off) after the ECO's buffer on the slice gate's wire; +5.4 ps in release 1.2 (run top-route8,
       commit c10970d)
     - top-rel13, 8973760
   * - hold, top
     - 0 ps
     - +28.0 / +17.7 / +7.1 ps at SS / TT / FF functional, +22.6 / +13.7 / +4.8 ps shift (sign-off); the same in flat
       timing at SS and FF; converter bus in shift at FF +12.0 ps (flat)
     - top-rel13, 8973760
   * - adc_clk setup
     - 500 MHz
     - +928.2 ps (flat, worst lane)
     - top-rel13, 8973760
   * - lane rate
     - at least 2 GS/s
     - 2.000 GS/s
     - bench run workload on the fixed RTL, top-rel13, 8973760
   * - last sample to event
     - at most 28 ns
     - 21.7 ns
     - bench run workload on the fixed RTL, top-rel13, 8973760
   * - lane outline
     - 72.9 x 145.8 um, frozen
     - 72.9 x 145.8 um, starting utilization 62.08%
     - lane-rel13, 8973760 (make targets-lane)
   * - plain top channels
     - at most 8 um
     - 7.884 um, no cell in a channel
     - top-rel13, 8973760 (make targets-top)
   * - SLVT share
     - at most 28% a level
     - 0% lane, 0% top
     - lane-rel13, 8973760; top-rel13, 8973760
   * - core_clk insertion from the top pin
     - at most 600 ps
     - 537.6 ps (flat)
     - top-rel13, 8973760
   * - core_clk skew
     - at most 100 ps
     - 76.5 ps: top registers 491.1 to 537.6 ps, lanes' 461.0 to 524.6 ps (flat)
     - top-rel13, 8973760
   * - port skew
     - at most 50 ps
     - 21.6 ps (sign-off)
     - top-rel13, 8973760
   * - adc_clkN insertion, skew
     - 350 ps, 80 ps
     - 153.9 ps, 3.7 ps (flat)
     - top-rel13, 8973760
   * - register clock slew
     - 60 ps
     - 28.0 ps lane, 30.6 ps top (sign-off, TT)
     - lane-rel13, 8973760; top-rel13, 8973760
   * - scheduled offsets
     - at most 150 ps, within 20 ps of plan
     - all 8 within plan at both corners: SS 86.9 to 97.3 ps (plan 100), FF 57.5 to 70.3 ps (plan 55), measured by the
       offset stage after the ECO and by flat timing
     - top-rel13, 8973760 (make top-fix, make flat-timing)
   * - hold buffers
     - at most 8% lane, 10% top
     - 2.57% lane, 5.99% top
     - lane-rel13, 8973760; top-rel13, 8973760 (make targets-lane, targets-top)
   * - static IR drop
     - 1% lane, 2% top, 3% both
     - 0.221% lane, 0.439% top, 0.660% both
     - lane-rel13, 8973760; top-rel13, 8973760
   * - power at the workload
     - none
     - 15.87 mW a lane, 97.6 mW the top with its lanes (89.3 mW of it in the lanes and SRAMs, the SRAMs' 25.8 mW an
       estimate)
     - lane-rel13, 8973760; top-rel13, 8973760
   * - port budgets
     - 0.9/0.2, 0.45, 0.5, 0.55 ns
     - met at sign-off on both levels and in flat timing
     - lane-rel13, 8973760; top-rel13, 8973760
   * - cells
     - 54,000 lane, 32,000 top (27,000 and 16,000 planned)
     - 45,940 and 12,856 synthesized
     - lane-rel13, 8973760; top-rel13, 8973760

The testbenches reach 99.4% of the lane RTL's lines and 98.5% of its branches, and 99.7% and 99.4% of the top's
on the fixed RTL (sign-off's coverage check in runs lane-rel13 and top-rel13, commit 8973760). The mutant check
catches 30 of 30 and 19 of 20 at the top (the tool set one more mutant aside), and 30 of 30 and 20 of 20 at the lane
with the lane-alone bench, which a release does not count (29 of 30 and 19 of 20 without it, in the lane's
``--release`` run). See *Alzey-QRD verification*.

Verdicts from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's verdicts, from a fresh clone with an empty build folder and the locked limits beside it, each as it came
out:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make -j4 signoff`` at commit c5b9ac0: lane sign-off with ``--record``
     - SIGNOFF PASS, 27 passed
   * - the same make: offset stage, ``make top-fix``
     - both offset stages PASS (0 of 16 outside the plan); ECO stage PASS, 6 cells added, 0 routing violations, after
       a first routing session that stopped on DRT-1231
   * - ``signoff run signoff/qrd_lane.toml --release`` at c5b9ac0
     - SIGNOFF PASS, 28 passed
   * - the same make: top sign-off with ``--record``
     - stopped after ERROR on bench and coverage and FAIL on design: the patched RTL and bench copy had not been
       written, since the top's sign-off target did not ask for it (fixed in commit 8973760)
   * - ``make -j4 signoff`` again at commit 8973760, reusing the built databases
     - lane SIGNOFF PASS, 27 passed; top SIGNOFF PASS, 31 passed; every project script passed and each rejected its
       bad input; make exited 0
   * - ``signoff run signoff/qrd_top_eco.toml --release``
     - SIGNOFF PASS, 32 passed
   * - ``make handoff HANDOFF_LANE_RUN=lane-rel13 HANDOFF_TOP_RUN=top-rel13``, ``make handoff-bad``
     - every view built and read back (25 read-backs), each broken view refused, and the manifest, generated at commit
       8973760 with a clean work tree, gives sign-off PASS for both runs
   * - ``signoff run signoff/qrd_lane.toml --release`` at 8973760
     - SIGNOFF PASS, 28 passed

From the empty build folder on 15 cores the build took 126 minutes up to the top's sign-off, and 49 minutes for both
sign-offs and the project scripts in the second make (run top-rel13). The clean build's routed DEF and Verilog of both
levels equal those of the working build's runs lane-r13 and top-r13, and the ``--record`` runs rewrote runs/signoff.csv
byte for byte. The commits after the release add these verdicts, the records in runs/, the generated tables of the
documents and the README. One changes what the build reads: commit 37f598f writes the equivalence proof's three clock
gate black boxes with one macro, and ``make equiv-fix equiv-fix-routed equiv-fix-bad`` passed again on the release's
build at that commit.

Release 1.2
-----------

Release 1.2 is commit ce9fa00. Its design is that of release 1.1, and it is the first release that was rebuilt and
signed off from a clean checkout.

One ``make -j4 signoff`` in a fresh clone of commit ce9fa00, with an empty build folder, rebuilt both levels from RTL to
GDS, took the routed top through the ECO stage, and gave SIGNOFF PASS at both levels with ``--record``. Every project
script passed in it: flat timing in both modes at SS and FF, the clock targets (insertion, skew, the eight SRAM offsets
at both corners), the scan shift through all 22 chains, the four-state check and the target checks, each also on its
bad input. ``make handoff`` then built and read back every view, and ``signoff run --release`` passed on each level
(runs lane-rebuild and top-rebuild, record *Clean-checkout rebuild of release 1.2*). The rebuilt databases are the same
design as those of runs lane-route2 and top-route8: their routed DEF, Verilog and SPEF are equal apart from date lines.
The pending list was empty.

Its verdicts, from the clean clone, each as it came out:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``make -j4 signoff``: ``signoff run signoff/qrd_lane.toml --record``
     - SIGNOFF PASS, 26 passed; the clone had no locked limits beside it when this run started, so its lock check was
       not applicable, and the ``--release`` run below compared them
   * - ``make -j4 signoff``: ``make top-eco``
     - ECO stage PASS: 0 of 16 offsets outside the plan after one pass of Vt swaps, no routing
   * - ``make -j4 signoff``: ``signoff run signoff/qrd_top.toml --record``
     - SIGNOFF PASS, 29 passed
   * - ``make -j4 signoff``: ``make signoff-scripts``
     - every check passed, and each rejected its bad input: ``xcheck-bad``, ``scan-shift-bad``, ``flat-timing-bad``,
       ``offset-table-bad``, ``targets-bad``
   * - ``signoff run signoff/qrd_lane.toml --release``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/qrd_top.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``make handoff HANDOFF_LANE_RUN=lane-rebuild HANDOFF_TOP_RUN=top-rebuild``, ``make handoff-bad``
     - every view built and read back (22 read-backs), each broken view refused, and the manifest, generated at commit
       ce9fa00 with a clean work tree, gives sign-off PASS for both runs

The commit after the release adds these verdicts, the records in runs/ and the README; nothing that the build reads
changed.

Release 1.1
-----------

Release 1.1 is commit 71b0afe, signed off in the working checkout rather than a fresh clone: the lane's database was
that of run lane-route2 and the top was rebuilt from its clock tree on from the placed database of run top-route7.

What changed
~~~~~~~~~~~~

Release 1.1 closes the misses of release 1.0 (run top-route8, *Alzey-QRD specification*, section Top clock tree):

- The register tree is balanced in the clock tree hook. The tree builder had hung whole subtrees of the middle
  columns on nodes at the ends of the north strip, so the top's registers spread over 185 ps at global route (run
  top-route7). A detour step moves a tree buffer beside a last-level node onto it, and then every subtree whose latest
  register is early gets pads ahead of it, from the root down. At global route the registers spread over 31 ps.
- The SRAM branches are built 25 ps earlier than the plan, since extraction made them late against the registers, and
  an ECO stage on the routed top (``make top-eco``) slows each branch that is too early by swapping its gate and pads to
  RVT on the same wires, measured on its own extraction at SS and FF. One pass swapped two cells on each western
  branch and needed no routing.

Verdicts
~~~~~~~~

The lane's database is that of run lane-route2 (commit 0311f49), and the top was rebuilt with the flow of commit
c10970d. Between that commit and the release only the records, the documents, the pending list (emptied) and the runs'
figures in runs/signoff.csv changed. The top's first ``--record`` run failed on one item, the pending row of the port
skew, which the run met (21.5 ps against 50 ps) and which therefore failed as stale. The row was removed for the runs
that followed.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/qrd_lane.toml --record`` (``make signoff-qrd_lane``)
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/qrd_lane.toml --release``
     - SIGNOFF PASS, 28 passed
   * - ``make top-eco``
     - ECO stage PASS: 0 of 16 offsets outside the plan after one pass of Vt swaps
   * - ``signoff run signoff/qrd_top.toml --record``
     - SIGNOFF FAIL, 28 passed; failed: clocks, on the stale pending row of the port skew, which the run met
   * - ``signoff run signoff/qrd_top.toml --release``, with the row removed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/qrd_top.toml --record``, again with the row removed
     - SIGNOFF PASS, 29 passed
   * - ``make signoff-scripts``
     - every check passed; ``targets-top`` and ``targets-bad`` ran beside the top's sign-off and first failed for want
       of its report, then passed once it was written
   * - ``make handoff HANDOFF_LANE_RUN=lane-route2 HANDOFF_TOP_RUN=top-route8``, ``make handoff-bad``
     - every view read back (22 read-backs), each broken view refused, and the manifest gives sign-off PASS for both
       runs
   * - ``make handoff`` again at commit 71b0afe
     - the same views, and a manifest generated at that commit with a clean work tree

Release 1.0
-----------

Release 1.0 is commit 1978de5, recorded as not signed off at the top: its top failed on the port skew (58.3 ps
against 50), and the project's scripts missed the core_clk insertion (626.8 ps against 600) and skew (172.1 ps
against 100) and the SS offsets of the SRAMs of lanes 2 and 3 (run top-route7, commit 0311f49). Release 1.1 closed
them.

The RTL was frozen at commit 78f8479. Later RTL changes each came from a failing test or a timing report, given in its
commit message: the capture FIFO's reset handshake (*Alzey-QRD design review*, A1) and the decoder port slice (C1).
