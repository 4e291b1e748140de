# Alzey-QRD

Alzey-QRD is the readout discriminator and detection-event former of a superconducting-qubit control ASIC. It takes four
feedlines of converter samples, integrates each tone of each feedline against a matched-filter kernel, classifies the
result against a two-state model that tracks drift, and sends outcomes, scores and detection events to the pulse
sequencer and the QEC decoder. It is built in ASAP7 at 1.0 GHz as one top level, `qrd_top`, with four copies of a
hardened channel partition, `qrd_lane`, and eight SRAM macros, with full scan. Each lane serves three tones, because
four synthesized to more than twice the planned lane size (run record *Trial synthesis and the number of tones*).

<img src="runs/top-r14e.png" alt="routed qrd_top of release 1.4, run top-r14e, not signed off" width="420">

The routed top of release 1.4 as it stands (run top-r14e, commit f542f2c; not signed off), with its cells coloured
by unit: the four lanes in a row along the south edge, each lane's kernel and history SRAMs above it, the receiver
and configuration decoder in the westmost column and the event former, arbiter and port slice in the eastmost.
runs/top-r13.png is release 1.3's signed-off top and runs/lane-r14.png the routed lane of release 1.4 by unit.

## Targets of release 1.3

This is release 1.3's table, and release 1.4's will replace it. Figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the specification's uncertainties, routed and extracted, unless named. Every top figure rests on the
SRAMs' typical-only model, so those are estimates. Each figure names the run in [runs/](runs/runs.rst) that made it and
the commit at which it ran. Runs lane-rel13 and top-rel13 are release 1.3's build from a clean checkout at commit
8973760 by `make -j4 signoff`, whose sign-off and project scripts gave every figure below, and its pending list was
empty. Not signed off, since nothing here checks it: timing in scan capture and of `scan_en` changes, dynamic IR drop,
crosstalk, and any figure through the SRAMs beyond their typical-only model (*Alzey-QRD integration notes*, section
What was checked).

| target | limit | measured | run, commit |
|---|---|---|---|
| core_clk setup, lane | 1.0 GHz | +15.3 ps (sign-off) | lane-rel13, 8973760 |
| hold, lane | 0 ps | +29.6 / +19.9 / +7.6 ps at SS / TT / FF functional, +19.1 / +12.6 / +7.6 ps shift (sign-off) | lane-rel13, 8973760 |
| core_clk setup, top | 1.0 GHz | +22.0 ps (sign-off) after the ECO's buffer on the slice gate's wire; +5.4 ps in release 1.2 (run top-route8, commit c10970d) | top-rel13, 8973760 |
| hold, top | 0 ps | +28.0 / +17.7 / +7.1 ps at SS / TT / FF functional, +22.6 / +13.7 / +4.8 ps shift (sign-off); the same in flat timing at SS and FF; converter bus in shift at FF +12.0 ps (flat) | top-rel13, 8973760 |
| adc_clk setup | 500 MHz | +928.2 ps (flat, worst lane) | top-rel13, 8973760 |
| lane rate | at least 2 GS/s | 2.000 GS/s | bench run workload on the fixed RTL, top-rel13, 8973760 |
| last sample to event | at most 28 ns | 21.7 ns | bench run workload on the fixed RTL, top-rel13, 8973760 |
| lane outline | 72.9 x 145.8 um, frozen | 72.9 x 145.8 um, starting utilization 62.08% | lane-rel13, 8973760 (make targets-lane) |
| plain top channels | at most 8 um | 7.884 um, no cell in a channel | top-rel13, 8973760 (make targets-top) |
| SLVT share | at most 28% a level | 0% lane, 0% top | lane-rel13, 8973760; top-rel13, 8973760 |
| core_clk insertion from the top pin | at most 600 ps | 537.6 ps (flat) | top-rel13, 8973760 |
| core_clk skew | at most 100 ps | 76.5 ps: top registers 491.1 to 537.6 ps, lanes' 461.0 to 524.6 ps (flat) | top-rel13, 8973760 |
| port skew | at most 50 ps | 21.6 ps (sign-off) | top-rel13, 8973760 |
| adc_clkN insertion, skew | 350 ps, 80 ps | 153.9 ps, 3.7 ps (flat) | top-rel13, 8973760 |
| register clock slew | 60 ps | 28.0 ps lane, 30.6 ps top (sign-off, TT) | lane-rel13, 8973760; top-rel13, 8973760 |
| scheduled offsets | at most 150 ps, within 20 ps of plan | all 8 within plan at both corners: SS 86.9 to 97.3 ps (plan 100), FF 57.5 to 70.3 ps (plan 55), measured by the offset stage after the ECO and by flat timing | top-rel13, 8973760 (make top-fix, make flat-timing) |
| hold buffers | at most 8% lane, 10% top | 2.57% lane, 5.99% top | lane-rel13, 8973760; top-rel13, 8973760 (make targets-lane, targets-top) |
| static IR drop | 1% lane, 2% top, 3% both | 0.221% lane, 0.439% top, 0.660% both | lane-rel13, 8973760; top-rel13, 8973760 |
| power at the workload | none | 15.87 mW a lane, 97.6 mW the top with its lanes (89.3 mW of it in the lanes and SRAMs, the SRAMs' 25.8 mW an estimate) | lane-rel13, 8973760; top-rel13, 8973760 |
| port budgets | 0.9/0.2, 0.45, 0.5, 0.55 ns | met at sign-off on both levels and in flat timing | lane-rel13, 8973760; top-rel13, 8973760 |
| cells | 54,000 lane, 32,000 top (27,000 and 16,000 planned) | 45,940 and 12,856 synthesized | lane-rel13, 8973760; top-rel13, 8973760 |

The testbenches reach 99.4% of the lane RTL's lines and 98.5% of its branches, and 99.7% and 99.4% of the top's
on the fixed RTL (sign-off's coverage check in runs lane-rel13 and top-rel13, commit 8973760). The mutant check
catches 30 of 30 and 19 of 20 at the top (the tool set one more mutant aside), and 30 of 30 and 20 of 20 at the lane
with the lane-alone bench, which a release does not count (29 of 30 and 19 of 20 without it, in the lane's
`--release` run). See *Alzey-QRD verification*.

## Status

**Release 1.3 is commit 8973760 and is signed off.** Both levels gave SIGNOFF PASS with `--record` and with
`--release` from a clean checkout (runs lane-rel13 and top-rel13, record *Clean-checkout build of release 1.3*), and
every project script passed on them. Its top is release 1.2's routed top with the six cells of the readback slot ECO,
and its lane is release 1.2's lane. It builds from its own commit, as release 1.2 builds from ce9fa00. *Alzey-QRD
release notes* gives every release with its commit, what changed and its verdicts.

**Release 1.4 is in progress on main and is not signed off.** Its lane signs off in the working build (run lane-r14,
commit 07308da, SIGNOFF PASS with `--record`). Its top does not: the whole sign-off of the latest routed top (run
top-r14e, commit f542f2c) gave SIGNOFF FAIL, 27 passed, with setup 30.6 ps short at SS on `dec_ready` into the port
slice and the gate-level runs stopped at power-up by the classifier's pass assertion (signoff/pending lists both), and
no release build from a clean checkout has been made. It shares the classifier's score multipliers and the tracker's arithmetic between the tones, adds spare cells at
both levels, and gives both levels smaller outlines, with the function bit-exact with release 1.3 (*Alzey-QRD
specification*, sections Classifier and tracker and Event latency). Main's sources are those of release 1.4, so
`make signoff` on main builds release 1.4. Where it stands:

| item | state | run, commit |
|---|---|---|
| first synthesis, cells by unit | 36,754 cells a lane (release 1.3: 45,940), classifier 15,700, tracker 3,179 | lane-r14-synth, d4ae222 |
| four-tone trial synthesis | 45,966 cells, no layout | lane-r14-t4-synth, d4ae222 |
| event latency with a READBACK under way | 26.940 ns against 28 ns | make readback-latency (CI), 0751fe7 |
| lane layout and sign-off | SIGNOFF PASS with `--record` in the working build: 66.96 x 133.92 um, 5,545.2 um2 of cells (14.9% below release 1.3), setup +31.4 ps, hold +8.9 ps | lane-r14, 07308da |
| top layout | 306.720 x 244.110 um. Global route with no overflow at +22.1 ps at SS and +10.1 ps hold at FF once the accepted trigger stayed in the westmost column and M6 and M7 took a 10% reduction; routed with 0 violations in 19 minutes (+14.8 ps in the flow's report). The SRAM offsets came out 131 to 168 ps at SS against 100, and the clock tree's margin now builds them later | top-r14-grt6 to top-r14-grt9, top-r14b, top-r14c; ed3ff36, 7ade0c2 |
| top sign-off | SIGNOFF FAIL with `--record`, 27 passed: setup -30.6 ps at SS on `dec_ready` into the port slice (39 endpoints), and gatesim 0 of 20, the classifier's pass assertion firing at the first clock edge from a random power-up state (seeds 1 and 3); hold +1.4 ps, offsets, port skew, slews, bench, coverage, mutants, DRC, LVS, power and IR drop pass (record *Top of release 1.4 routed*) | top-r14e, f542f2c |
| project scripts, hand-off views | not run on release 1.4 | |
| release build from a clean checkout | not made. A trial clone at b79f298 rebuilt the lane with routed netlist, DEF and the three Liberty views equal to run lane-r14's, and its lane sign-off with `--record` gave SIGNOFF PASS, 27 passed; it was stopped in the top's detailed route, since its top was run top-r14b's | b79f298 |

The lane against release 1.3's, both routed (runs lane-rel13 at 8973760 and lane-r14 at 07308da; cells by unit from
the unit pictures, runs/lane-r13.png and runs/lane-r14.png, other figures from sign-off). The top's column waits for
its sign-off; its figures below come from the partial sign-off of run top-r14e (commit f542f2c) and are no verdict.

| figure | release 1.3 | release 1.4 so far |
|---|---|---|
| lane cells: classifier, tracker | 22,070, 4,640 | 15,602, 3,120 |
| lane cells: integrator, registers, capture, control | 9,966, 3,587, 2,874, 341 | 9,972, 3,616, 2,877, 386 |
| lane cells: clock tree, hold buffers, scan enable, spare, other | 852, 2,296, 124, none, 448 | 758, 2,332, 110, 637, 596 |
| lane cell area | 6,519.1 um2 | 5,545.2 um2 (-14.9%) |
| lane outline | 72.9 x 145.8 um | 66.96 x 133.92 um |
| top die | 330.804 x 256.014 um | 306.720 x 244.110 um (-11.6%), not yet signed off |
| top cell area (sign-off) | 2,374.4 um2 (top-rel13) | 2,371.9 um2 with 252 spare cells (top-r14e, partial) |
| top power at the workload, with its lanes | 97.6 mW (top-rel13) | 91.2 mW (top-r14e, partial) |
| top setup at SS, hold (sign-off) | +22.0 ps, +4.8 ps (top-rel13) | -30.6 ps on `dec_ready`, +1.4 ps (top-r14e, partial) |
| lane power at the workload | 15.87 mW | 14.45 mW |
| lane setup at SS, hold at FF (func / shift) | +15.3 ps, +7.6 / +7.6 ps | +31.4 ps, +10.2 / +8.9 ps |
| event latency, workload | 21.7 ns | 21.7 ns (lane bench); worst with a READBACK under way 26.940 ns |

None of these is a release verdict, since the lane's PASS comes from the working build and not from a clean checkout
at a release commit.

## Build and check

The test command is `make ci`, which CI runs through `.ci/run` from an empty build folder. On both levels it runs the
sign-off command's lock, design, bench, coverage and mutant checks and its early check of each level's constraints,
takes the lane flow through detailed placement, and holds the placed lane to the floorplan and scan targets and to a
connected power grid and legal placement. Each of those two checks is also run on a bad case that it must reject.

`make -j4 signoff` rebuilds both levels to GDS from the checkout, takes the routed top through the ECO stage on its
SRAM clock offsets (`make top-eco`, *Alzey-QRD offset schedule*), runs each level's whole sign-off with `--record`, the
lane's beside the top's build, and then runs the project's own checks, each of which is also run on a bad input that
it must reject. A release also runs `signoff run signoff/NAME.toml --release` on each level, which applies the release
bars. From an empty build folder on 15 cores the make took about three hours for release 1.3 (run top-rel13) and
250 minutes for release 1.2 (run top-rebuild). runs/signoff.csv holds the figures that `signoff run --record` wrote.

| target | what it checks | bad input |
|---|---|---|
| `xcheck` | four-state simulation of the top in Icarus from an unknown power-up state; no control output unknown after reset | one reset removed |
| `scan-shift-lane`, `scan-shift-top` | a pattern shifted through every chain of the routed netlists, lane alone and flat top, against the traced length and inversion | one chain link cut |
| `flat-timing` | flat timing in sta with every netlist and SPEF, both modes, SS and FF, the converter bus on its own; clock insertion and skew from the top pins and the SRAM offsets against the offset schedule | missing SPEF, broken link, open lane input, short SPEF |
| `targets-lane`, `targets-top` | the lane's outline, top channels, SLVT share, hold-buffer share with the buffers sorted by the endpoints they serve, and the IR split between the levels | extra hold buffers and SLVT cells, a lane die off its outline, a moved lane, a high drop |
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

- The event latency has 1 ns to spare at three tones: 27 ns in the worst case, with a READBACK or ERROR packet already
  under way, against 28 ns. At four tones it is exactly 28 ns, so the four-tone derivative also needs the top to hold
  back READBACK and ERROR packets before a round's last result, or a cycle saved in the top (*Alzey-QRD
  specification*, section Event latency).
- The classifier's assertion that no two passes enter the shared multipliers fires at the first clock edge of the
  top's gate-level runs from a random power-up state (seeds 1 and 3 of every test, run top-r14e), before the top's
  reset synchronizer has reached the lanes. It checks whenever the lane's reset reads released, and does not wait for
  a reset to have been seen.
- The classifier's last stage puts the 67-bit carry-propagate add, the shift and the saturation in one cycle. It
  placed at -14.5 ps until the fit check moved beside the shifter, and the routed lane now has +31.4 ps on it (run
  lane-r14); a slower corner or a later change has only the top's hold-back of READBACK and ERROR packets to fall back
  on.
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
- The lane's static IR drop rose from 0.221% to 0.427% with the same grid over a smaller core (run lane-r14), still
  inside its 1%.
- An ECO that renames a register in its RTL patch needs a match file for the proof (ECO_EQUIV_MATCH), written by
  hand.
- The bench runs at three tones, so the classifier's assertion that no two passes enter its shared multipliers in one
  cycle never sees the four-tone schedule. Only the specification's table covers that schedule, and the trial
  synthesis at four tones only sizes it.
- In release 1.3, hold at FF is thin on both levels: +4.8 ps at the top (+4.9 ps in release 1.2) in shift mode
  (`seq_data[48]` into the receiver) and +7.1 ps in functional mode, and +7.6 ps in the lane, at sign-off (runs
  top-rel13 and lane-rel13).
- The western SRAMs' offsets sit at 86.9 to 89.6 ps at SS and 68.1 to 70.3 ps at FF (run top-rel13), within 20 ps of
  the plan at both corners but on opposite sides of it. Their branches hold less wire than the register tree, so their
  offset shrinks less at FF, and a Vt swap cannot move the two corners apart (*Alzey-QRD offset schedule*).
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
- Top mutant 106 survives, and no test at the ports can catch it. Without the wait for the falling acknowledge the
  read side leaves reset 5 to 8 cycles earlier, which changes nothing the interface defines. The wait is kept as
  margin (*Alzey-QRD verification*).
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
