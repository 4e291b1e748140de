# Alzey-QRD

Alzey-QRD is the readout discriminator and detection-event former of a superconducting-qubit control ASIC. It takes four
feedlines of converter samples, integrates each tone of each feedline against a matched-filter kernel, classifies the
result against a two-state model that tracks drift, and sends outcomes, scores and detection events to the pulse
sequencer and the QEC decoder. It is built in ASAP7 at 1.0 GHz as one top level, `qrd_top`, with four copies of a
hardened channel partition, `qrd_lane`, and eight SRAM macros, with full scan. Each lane serves three tones, because
four synthesized to more than twice the planned lane size (run record *Trial synthesis and the number of tones*).

<img src="runs/top-rel143.png" alt="routed qrd_top of release 1.4.3, run top-rel143" width="420">

The routed top of release 1.4.3 (run top-rel143, commit b769377), with its cells coloured by unit: the four lanes in
a row along the south edge, each lane's kernel and history SRAMs above it, the receiver and configuration decoder in
the westmost column and the event former, arbiter and port slice in the eastmost. runs/top-rel143-clock.png is its
clock tree by branch, runs/lane-r14.png the routed lane by unit, runs/top-r142d.png release 1.4.2's top,
runs/top-rel141.png release 1.4.1's and runs/top-r13.png release 1.3's.

## Targets of release 1.4.3

Release 1.4.3 is release 1.4.2 with every lane input brought within the kit's slew limit and the top laid out
again: the lane's models limit the slew at their input pins to 250 ps, the top's placement adds repeaters at most
100 um apart, and the ECO stage's slew step and flat timing judge the lanes' inputs (*Alzey-QRD specification*,
section Cell mix and repair). Its RTL is release 1.4.2's and its lanes' layout is unchanged. It also gives the ports'
behaviour in test mode, which a new case of the reset bench checks, and corrects the interface's rule for the
readback place. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainties, routed and extracted, unless named. Every top figure rests on the SRAMs' typical-only model, so those
are estimates. Runs lane-rel143 and top-rel143 were built from a fresh clone with an empty build folder and an empty
HOME at commit b769377 (record *Release 1.4.3*), signed off with `--record` and `--release`, and the project scripts
ran in the same clone. Not signed off, since nothing here checks it: timing in scan capture and of `scan_en`
changes, dynamic IR drop, crosstalk and the reset pulse width (see Known weaknesses), and any figure through the
SRAMs beyond their typical-only model (*Alzey-QRD integration notes*, section What was checked).

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup, lane | 1.0 GHz | +31.4 ps (sign-off) | lane-rel143, b769377 |
| hold, lane | 0 ps | +25.6 / +17.2 / +10.2 ps at SS / TT / FF functional, +9.0 / +9.8 / +8.9 ps shift (sign-off) | lane-rel143, b769377 |
| core_clk setup, top | 1.0 GHz | +17.9 ps (sign-off) | top-rel143, b769377 |
| hold, top | 0 ps | +34.2 / +19.2 / +12.7 ps at SS / TT / FF in both modes (sign-off); +10.9 ps at FF in flat timing; converter bus in shift at FF +43.2 ps (flat) | top-rel143, b769377 |
| adc_clk setup | 500 MHz | +980.1 ps (flat, worst lane) | top-rel143, b769377 |
| lane rate | at least 2 GS/s | 2.000 GS/s | bench run workload, top-rel143, b769377 |
| last sample to event | at most 28 ns | 21.7 ns on the workload; 26.940 ns with a READBACK under way; 26.865 ns with SCORES packets held back behind ERROR bursts, at late 0 and 1 | bench run workload, top-rel143; make readback-latency, b769377 |
| lane input slew | 320 ps at a cell input (kit) | worst 218.6 ps at a lane's first cell, 0 of 804 lane inputs over (flat); every lane input pin within its model's 250 ps (sign-off) | top-rel143, b769377 |
| lane outline | 1:2, 62% starting utilization | 66.96 x 133.92 um, starting utilization 61.73% | lane-rel143, b769377 (make targets-lane) |
| plain top channels | at most 8 um | 7.776 um, no cell in a channel | top-rel143, b769377 (make targets-top) |
| SLVT share | at most 28% a level | 0% lane, 0% top | lane-rel143, top-rel143 |
| core_clk insertion from the top pin | at most 600 ps | 569.6 ps (flat) | top-rel143, b769377 |
| core_clk skew | at most 100 ps | 70.2 ps: top registers 523.3 to 569.6 ps, lanes' 499.4 to 553.6 ps (flat) | top-rel143, b769377 |
| port skew | at most 50 ps | 27.7 ps (sign-off) | top-rel143, b769377 |
| adc_clkN insertion, skew | 350 ps, 80 ps | 147.8 ps, 4.9 ps (flat) | top-rel143, b769377 |
| register clock slew | 60 ps | 23.1 ps lane, 37.7 ps top (sign-off, TT) | lane-rel143, top-rel143 |
| scheduled offsets | at most 150 ps, within 20 ps of plan | all 8 within plan at both corners: SS 92.9 to 113.4 ps (plan 100), FF 63.9 to 67.6 ps (plan 55), by flat timing | top-rel143, b769377 (make flat-timing) |
| hold buffers | at most 8% lane, 10% top | 3.07% lane, 6.61% top | lane-rel143, top-rel143 (make targets-lane, targets-top) |
| spare cells | about 1% of cell area | 637 cells, 1.00% lane; 252 cells, 0.90% top | lane-rel143, top-rel143 |
| static IR drop | 1% lane, 2% top, 3% both | 0.427% lane, 0.573% top, 1.000% both | lane-rel143, top-rel143 |
| power at the workload | none | 14.45 mW a lane, 91.6 mW the top with its lanes | lane-rel143, top-rel143 |
| port budgets | 0.9/0.2, 0.45, 0.5, 0.55 ns | met at sign-off on both levels and in flat timing | lane-rel143, top-rel143 |
| cells | 54,000 lane, 32,000 top (27,000 and 16,000 planned) | 36,968 and 13,090 synthesized | lane-rel143, top-rel143 |

The testbenches reach 99.5% of the lane RTL's lines and 97.3% of its branches, and 100.0% and 99.7% of the top's
(sign-off's coverage check in runs lane-rel143 and top-rel143). The mutant check catches 30 of 30 and 20 of 20 at the
lane and 30 of 30 and 19 of 20 at the top, where mutant 104 survives (see Known weaknesses). See *Alzey-QRD
verification*. The targets tables of releases 1.4, 1.4.1 and 1.4.2 are in *Alzey-QRD release notes*.

## Release 1.4 against release 1.3

Both routed and signed off from clean checkouts (runs lane-rel13 and top-rel13 at 8973760, lane-rel14 and top-rel14
at b1fa6af). Release 1.4.1 keeps release 1.4's lane and the top's cells by unit but for its clock tree (654 cells,
with the 123 pads of the global-route balance); its top has 2,397.0 um2 of cells, 91.4 mW, +24.9 ps setup and +9.7 ps
hold at sign-off. Cells by unit come from the unit pictures (`make top-pictures`, `make lane-unit-picture`), the other
figures from sign-off and the bench.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| lane cells: classifier, tracker | 22,070, 4,640 | 15,602, 3,120 |
| lane cells: integrator, registers, capture, control | 9,966, 3,587, 2,874, 341 | 9,972, 3,616, 2,877, 386 |
| lane cells: clock tree, hold buffers, scan enable, spare, other | 852, 2,296, 124, none, 448 | 758, 2,332, 110, 637, 596 |
| lane cell area | 6,519.1 um2 | 5,545.2 um2 (-14.9%) |
| lane outline | 72.9 x 145.8 um | 66.96 x 133.92 um |
| top cells: receiver, configuration, event former, arbiter and slice, readback | 985, 837, 1,242, 6,144, 1,156 | 984, 841, 1,063, 6,377, 1,168 |
| top cells: kernel and history controllers, clock tree, hold buffers, scan enable, spare, other | 969, 390, 565, 1,951, 143, none, 2,937 | 969, 383, 531, 2,179, 133, 252, 2,903 |
| top cell area | 2,374.4 um2 | 2,371.9 um2 (-0.1%) |
| top die | 330.804 x 256.014 um | 306.720 x 244.110 um (-11.6%) |
| power at the workload, a lane / the top with its lanes | 15.87 mW / 97.6 mW | 14.45 mW / 91.2 mW |
| setup at SS, hold at FF: lane | +15.3 ps, +7.6 ps | +31.4 ps, +8.9 ps |
| setup at SS, hold at FF: top | +22.0 ps, +4.8 ps | +22.3 ps, +1.4 ps |
| event latency, workload; worst with a READBACK under way | 21.7 ns; not measured | 21.7 ns; 26.940 ns |

The lane's cell area came out 14.9% below release 1.3's, beyond the 12% aimed at. The top's own cells barely change,
since the sharing is in the lanes, while its die shrinks with them.

## Status

**Release 1.4.3 is commit b769377.** Its lane and top were built from a fresh clone with an empty build folder and
an empty HOME (runs lane-rel143 and top-rel143) and give SIGNOFF PASS at both levels with `--record` (27 and 29
passed) and with `--release` (28 and 30 passed). Every project script passed in the same clone, the flat timing of
every lane input included, and `make handoff` built and read back the hand-off views of both levels from it (record
*Release 1.4.3*). The commits after b769377 change only documents, records, pictures, runs/signoff.csv, as
`--record` wrote it, and the reset bench, whose checks after a release became one shared task with the same output at
seed 1 (`make reset-edge`, `reset-edge-bad` and `reset-edge-test-bad` pass); sign-off was not run again on it.

Release 1.4.3 lays out release 1.4.2's top again so that no lane input is over the kit's slew limit at its first cell
(release 1.4.2 had 79 of 804, up to 908.3 ps). Release 1.4.2 is commit efd4cdf, built in the working checkout
without hand-off views; it repairs release 1.4.1 (commit 1aaf3a1), whose top showed the old `seq_ready`,
`dec_valid` and `outcome_valid` after a core reset with no clock edge inside it and let an event leave 28.865 ns after
its last sample behind a held-back SCORES packet. Release 1.4 is
commit b1fa6af and misses the core_clk skew target (125.4 ps against 100); release 1.3 is commit 8973760 and release
1.2 ce9fa00, each buildable from its own commit. *Alzey-QRD release notes* gives every release with its commit, what
changed and its verdicts.

Open: the known weaknesses below.

## Build and check

The test command is `make ci`, which CI runs through `.ci/run` from an empty build folder. On both levels it runs the
sign-off command's lock, design, bench, coverage and mutant checks and its early check of each level's constraints,
takes the lane flow through detailed placement, and holds the placed lane to the floorplan and scan targets and to a
connected power grid and legal placement. Each of those two checks is also run on a bad case that it must reject.

`make -j4 signoff` rebuilds both levels to GDS from the checkout, takes the routed top through the ECO stage (`make
top-eco`: Vt swaps on the routed wires that bring the SRAM clock offsets to *Alzey-QRD offset schedule*, then setup
and hold to +15 and +5 ps, then drivers resized, placed and routed where the extraction puts a pin over 290 ps), runs each level's whole sign-off with `--record`, the lane's beside the top's build, and
then runs the project's own checks, each of which is also run on a bad input that it must reject. A release also runs
`signoff run signoff/NAME.toml --release` on each level, which applies the release bars. On 15 cores the lane took
about 40 minutes from an empty build folder, the top about 45 minutes from its clock tree to the ECO stage and the
ECO stage 40, 32 of them in its slew step's routing, each sign-off 15 minutes and the scripts about 15 (runs
top-rel14 and top-rel141). runs/signoff.csv holds the figures that `signoff run --record` wrote.

| target | what it checks | bad input |
|---|---|---|
| `xcheck` | four-state simulation of the top in Icarus from an unknown power-up state; no control output unknown after reset | one reset removed |
| `scan-shift-lane`, `scan-shift-top` | a pattern shifted through every chain of the routed netlists, lane alone and flat top, against the traced length and inversion | one chain link cut |
| `flat-timing` | flat timing in sta with every netlist and SPEF, both modes, SS and FF, the converter bus on its own, failing on any negative slack or on a lane input over the kit's slew limit at its first cell; clock insertion and skew from the top pins and the SRAM offsets against the offset schedule | missing SPEF, broken link, open lane input, short SPEF, a resistive top SPEF, a converter bus that misses hold |
| `targets-lane`, `targets-top` | the lane's outline, top channels, SLVT share, hold-buffer share with the buffers sorted by the endpoints they serve, and the IR split between the levels | extra hold buffers and SLVT cells, a lane die off its outline, a moved lane, a high drop |
| `readback-latency` | the event latency bench: a READBACK under way at the worst converter phase, and SCORES packets held back behind ERROR bursts with the converter words aged to the fill check's bound, at late 0 and 1, each against 28 ns | a 26 ns bound, and the RTL without the SCORES hold-back |
| `reset-edge` | core resets with no core_clk edge inside them, the clock stopped or a short pulse, and core resets in test mode on scan_clk, against the ports' rise after a reset, the NOP and write that follow, and in test mode a round at the outcome port | the RTL without the port synchronizers; `reset-edge-test-bad`: outcome_valid held low in test mode |
| `offset-table-bad` | the generator of the offset schedule's built table refuses a report without one SRAM and a report judged against another plan | as named |

The ECO steps on the routed top (a gate-level patch in eco/, applied by `make top-fix`, with any RTL or bench change
as a patch that `make eco-sources` applies to a copy in build/eco/src) and the equivalence proofs of
the routed netlist have checks of their own among these, each with its bad case. The sign-off command itself
checks coverage, mutants, timing, DRC, LVS, power and IR drop, and these scripts cover only what it does not measure.
Outside `make signoff`:

| target | what it does |
|---|---|
| `lane-trial` | synthesizes the lane at four tones, with four tracker units, and no layout |
| `offset-table TABLE_RUN=run`, `outline-table TABLE_RUN=run` | writes the generated tables of *Alzey-QRD offset schedule* and *Alzey-QRD integration notes* from the routed, extracted top |
| `handoff HANDOFF_LANE_RUN=run HANDOFF_TOP_RUN=run` | builds the hand-off views of both levels, with the top's timing models in both modes, into build/handoff/ from the routed databases and sign-off's parasitics, reads each back once, and writes a manifest with the run and commit of each file; `handoff-bad` shows that the read-back fails on a broken view |
| `top-pictures`, `lane-unit-picture`, `lane-picture` | the pictures of the routed top (cells by unit, and the clock tree by branch), the routed lane's cells by unit with its pins, and the lane's from the flow's final placement view, written to build/pictures or to `PICTURE_DIR` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also
uses OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, as installed on the
build machine.

## Known weaknesses

- The event latency has 1 ns to spare at three tones: at most 27 ns, with the converter words as old as the fill
  check allows, a delay spread of 3 and a packet under way, against 28 ns. At four tones it is at most 28 ns, with no
  margin (*Alzey-QRD specification*, section Event latency).
- The classifier's last stage puts the 67-bit carry-propagate add, the shift and the saturation in one cycle. It
  placed at -14.5 ps until the fit check moved beside the shifter, and the routed lane now has +31.4 ps on it (run
  lane-r14). A cycle more there would take the four-tone derivative over 28 ns.
- ERROR packets leave the decoder stream at most one every 3 cycles, because a packet other than an EVENT starts only
  with the output register and the port slice empty, while the receiver takes a beat every cycle. A sequencer that
  sends a burst of bad packets therefore drops ERROR and SCORES packets even with `dec_ready` high: in the bench case
  `scores_hold` 249 of 400 SCORES packets and about 72% of the ERROR packets were dropped and counted. The documents
  give drops under a decoder stall, and the bench checks the drop counters, but no limit on such drops is set.
- A core or converter reset pulse must meet the minimum pulse width of the synchronizers' flops (*Alzey-QRD
  integration notes*, section Modes and resets), which nothing here checks; the bench of resets with no clock edge
  also uses pulses shorter than that width, where it shows only the logic's behaviour.
- The AR1 bench reaches the full 2 cycles only with a 3-beat kernel READBACK of a lane outside the mask; a 2-beat
  READBACK costs 1 cycle and an ERROR none. It holds `dec_ready` high, uses one mask, and reaches late = 1 only after
  a dummy readout has moved the converter phase, since late came out 0 after every converter reset it tried.
- The lane score bench cannot reach the negative case of bit 62 alone below shift 17, and no score saturates above
  shift 47 at L = 16, so shifts 48 to 63 are checked in range only.
- The top's end columns put the receiver and configuration decoder 200 to 250 um from the event former and arbiter.
  Paths between them are the top's worst (run top-r14-grt4 placed at +25.5 ps on the receiver's path to lane 1's
  history controller), and the event former's lane mask had to stand in the westmost column, beside its reader. The
  eastmost column holds its units at 54% of its region, and global route needs M6 and M7 at a 15% capacity reduction
  instead of the platform's 25% (record *Top of release 1.4 through global route, with the logic in the end columns*).
- Global route of the top is close to its capacity over the macro stacks between the lanes: the first route needs
  10 extra iterations, and the incremental route after the slew repair ended with overflow until M6 and M7 were
  left unreduced (record *Top of release 1.4.2*). A change that adds nets across the stacks may need more.
- Detailed routing took 31 to 40 ps of hold at FF from the paths of the sequencer and scan inputs in run top-r142c,
  which global route's last hold repair now answers with 40 ps more hold on those paths. Why routing moves them that
  much was not found.
- The lane's static IR drop rose from 0.221% to 0.427% with the same grid over a smaller core (run lane-r14), still
  inside its 1%.
- An ECO that renames a register in its RTL patch needs a match file for the proof (ECO_EQUIV_MATCH), written by
  hand.
- The bench runs at three tones, so the classifier's assertion that no two passes enter its shared multipliers in one
  cycle never sees the four-tone schedule. Only the specification's table covers that schedule, and the trial
  synthesis at four tones only sizes it.
- Detailed routing takes the top's setup at SS from +21.2 ps at global route to -5.2 ps on the ECO stage's own
  extraction, and the stage's swap step moves 26 cells to LVT to reach +18.3 ps (run top-rel143); sign-off then
  gives +17.9 ps. The flow's own repair stages do not see what routing costs.
- The lane's models ask for 250 ps at each input pin, leaving 70 ps for the lane's wire from the pin to its first
  cell. That allowance is not derived from the lane's layout; flat timing, which judges the first cells against the
  kit's 320 ps, is what holds it (worst 218.6 ps in run top-rel143). The top's repeaters at most 100 um apart apply
  to every signal net, not only to the lanes' inputs, and added 458 buffers at placement. Against release 1.4.2 the
  top's cell area rose from 2,389.8 to 2,439.9 um2, and its port skew from 14.2 to 27.7 ps, within its 50 ps; what
  moved the port skew was not traced (runs top-r142d and top-rel143).
- The lane's early views, written from its placed database for the top's early work (`make lane-abstract`), carry
  no input slew limit; only the routed lane's views, which the top's layout reads, and the hand-off model do.
- The clock balance at global route pads early subtrees and branches with whole buffers of about 32 ps, so the
  top's registers still spread 38.9 ps and the lanes' means 11 ps (run top-rel141); it only delays, so a branch that
  routing makes late stays late, and it takes a lane's registers as 244 ps after its pin, about 16 ps more than flat
  timing gave against global route's figures in run top-r14h.
- In the working build of release 1.3, the lane's fast Liberty view written again was not byte-equal to the one
  written from the same routed lane an hour earlier, while two more writes since agree with each other and with the
  clean build's (run lane-rel13). Its new checksum made the top's stages look out of date there, and the routed top
  and the ECO stage were run with make told to keep release 1.2's routed top as it was (`make -o`). The earlier view
  was not kept, so the difference was not read; the rebuild of release 1.2 saw `write_timing_model` write some
  timing groups in another order from one session to the next (record *Clean-checkout rebuild of release 1.2*), which
  would explain it. A make whose view comes out in another order rebuilds the top from its floorplan.
- write_timing_model writes the supply pins of a model as plain pins, and its clock tree arcs of the top end at the
  lanes' clock pins, leaving the lanes' own trees out. `make handoff` rewrites both: the supplies as `pg_pin` groups
  of the abstract's types with related supply pins on every signal pin, and the top's clock tree arcs from its flat
  latency with both levels' netlists and parasitics. No tool here checks them against the abstract or the flat
  design, so the read-back stands in: the `pg_pin` types against the LEF's `USE`, the related pins read from the
  file's text, and the latency against the flat figures (*Alzey-QRD integration notes*, section Timing models). The
  flow's GDS of the top draws the shapes of 151 cells that the lanes share twice; the hand-off GDS is merged without
  them.
- Top mutant 104 (106 in release 1.4.1's draw) survives, and no test at the ports can catch it. Without the wait for
  the falling acknowledge the read side leaves reset 5 to 8 cycles earlier, which changes nothing the interface
  defines. The wait is kept as margin (*Alzey-QRD verification*).
- A second core reset released while an earlier one's handshake is still under way can let the read side out of
  reset for a cycle or two before it is held again. The bench sees only that the FIFO stays whole, and the readouts
  afterwards were exact in a probe outside the bench (*Alzey-QRD verification*).
- The lane's slow Liberty wants 138 ps of hold on `adc_data` against the 150 ps that the lane's constraints
  assume.
- The scan shift simulation is zero-delay and two-state, and exercises shift alone.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim has our own SRAM models |
| tb/, tests/ | the top-level testbench, the lane-alone bench, the four-state check and the vectors that model/gen_vectors.py writes |
| model/ | the bit-exact reference model |
| constraints/ | SDC for each level and mode |
| flow/ | flow settings and our own Tcl hooks, by level, and the hand-off views |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, design review, verification plan, offset schedule, integration notes, release notes |
| eco/ | the gate-level patch of an ECO, and the setup and black boxes of the equivalence proofs |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
| scripts/ | the floorplan and scan checker, the project's own sign-off scripts, the table generators and the pictures |
