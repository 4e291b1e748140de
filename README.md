# Alzey-QRD

Alzey-QRD is the readout discriminator and detection-event former of a superconducting-qubit control ASIC. It takes four
feedlines of converter samples, integrates each tone of each feedline against a matched-filter kernel, classifies the
result against a two-state model that tracks drift, and sends outcomes, scores and detection events to the pulse
sequencer and the QEC decoder. It is built in ASAP7 at 1.0 GHz as one top level, `qrd_top`, with four copies of a
hardened channel partition, `qrd_lane`, and eight SRAM macros, with full scan. Each lane serves three tones, because
four synthesized to more than twice the planned lane size (run record *Trial synthesis and the number of tones*).

![routed qrd_top](runs/top-r13.png)

The routed top of release 1.3 (run top-r13; its clean-checkout build, run top-rel13 at commit 8973760, gave the same
layout), with its cells coloured by unit: the four lanes in a row along the south edge, the hard-blocked
channels between them in red hatch, and each lane's kernel and history SRAMs above it with the top's logic between
them. runs/top-r13-clock.png shows its clock tree by branch.

<img src="runs/lane-r13.png" alt="routed qrd_lane by unit" width="300">

The routed lane of run lane-r13 (release 1.2's lane, rebuilt at commit 3120fc4) with its cells coloured by unit: the
converter samples enter at the south edge through the capture FIFO, the integrator array sits above it, and the
classifier, tracker and registers lead to the kernel, configuration and result pins on the north edge.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, routed and
extracted, unless named. Every top figure rests on the SRAMs' typical-only model, so those are estimates. Each
figure names the run in [runs/](runs/runs.rst) that made it and the commit at which it ran. The table is that of
release 1.3: runs lane-rel13 and top-rel13 are its build from a clean checkout at commit 8973760 by `make -j4
signoff` (record *Clean-checkout build of release 1.3*), whose sign-off and project scripts gave every figure below.
The top is release 1.2's routed top with the six cells of the ECO, and the lane is release 1.2's lane. Signed off:
both levels of release 1.3 (SIGNOFF PASS with `--record` and with `--release`), and every project script passed on
them. Not signed off, since nothing here checks it: timing in scan capture and of `scan_en` changes, dynamic IR drop,
crosstalk, and any figure through the SRAMs beyond their typical-only model, which makes those figures estimates
(*Alzey-QRD integration notes*, section What was checked). The pending list is empty: the last whole runs had no
miss.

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

**Release 1.3 is commit 8973760.** Both levels gave SIGNOFF PASS with `--record` and with `--release` from a clean
checkout (runs lane-rel13 and top-rel13, record *Clean-checkout build of release 1.3*). It fixes the readback slot,
which freed its place an edge later than *Alzey-QRD interface*, section Output priority and drops, gives (review row
E1). The fix came as a late functional change to the signed-off release 1.2: a failing bench run, the smallest RTL fix,
and a scripted ECO on the routed top instead of a new layout. The lanes do not change. The frozen RTL, bench and flow
still build release 1.2, and the RTL and bench changes are patches in eco/ that make applies to a copy (build/eco/src).
Record *Release 1.3: the readback slot fix as an ECO on the routed top* (run top-r13) gives the steps and figures.

- Test: bench run `readback_edge` puts every read kind at X, X + 1 and X + 2 around the edge X that sends a
  READBACK's last beat. It failed the eight X + 1 cases on the RTL of release 1.2 and passes with the fix, and CI runs
  the ECO's bench, coverage and mutant checks (`signoff/qrd_top_eco.toml`).
- ECO: `make top-fix` rebuilds release 1.2's routed top from the frozen sources, applies the gate-level patch (two
  cells) and four cells for `dec_ready` margin and the hold it costs in filler sites, routes the changed nets, runs the
  SRAM offset stage again and compares the layout with the base. The same patch makes the synthesized netlist of release
  1.3.
- Equivalence: `make equiv-fix` and `equiv-fix-routed` prove the patched netlists equivalent to a synthesis of the
  fixed RTL with eqy, and `equiv-fix-bad` shows the proof failing on release 1.2's netlist.
- Hand-off: the top's timing models now come in scan shift mode too, their clock latency includes the lanes' trees
  from flat timing, and every model carries its supplies as `pg_pin` groups. `make handoff` built them from runs
  lane-rel13 and top-rel13 and read every view back.
- Figures: the ECO added six cells (two for the fix, one buffer for `dec_ready` and three hold buffers), resized and
  moved none, and changed the wires of 110 nets, 105 of them beyond the nets it rerouted (71 clock nets). Setup at SS
  rose from +5.4 ps to +22.0 ps on `dec_ready`, and the worst hold went from +4.9 ps to +4.8 ps (FF, shift mode).

What has run for release 1.3, in the working build at the commits that name it, each as it came out:

| run | verdict |
|---|---|
| `signoff run signoff/qrd_lane.toml --record` (run lane-r13, release 1.2's lane rebuilt on this machine) | SIGNOFF PASS, 27 passed; runs/signoff.csv unchanged |
| `signoff run signoff/qrd_top_eco.toml --only design,bench` on the RTL of release 1.2 with the test patch | FAIL, bench 17 of 18: `readback_edge` rejects the eight reads formed at X + 1 |
| the same with the fix | PASS, bench 18 of 18; coverage and mutants pass in CI |
| `make equiv-fix`, `make equiv-fix-bad`, `make top-fix-bad` | the patched synthesized netlist proved equivalent to the fixed RTL's synthesis; release 1.2's netlist refused (93 partitions not equivalent); the patch step refused a patch that names a missing pin |
| `signoff run signoff/qrd_top_eco.toml --record` on the first routed ECO | SIGNOFF FAIL: gate simulation and equivalence caught the new cells' open outputs (record *Release 1.3: the readback slot fix as an ECO on the routed top*) |
| the same on run top-r13a | SIGNOFF FAIL, 30 passed, failed slack: hold at FF -12.1 ps on `dec_ready` into the spare entry's valid flop, which the faster slice gate caused; setup +22.0 ps at SS |
| `signoff run signoff/qrd_top_eco.toml --record` on run top-r13 (the three hold buffers added) | SIGNOFF PASS, 31 passed: setup +22.0 ps at SS, hold +4.8 ps, frozen placement and clock tree, gate simulation on both netlists, equivalence, the released RTL caught as a fault |
| `make equiv-fix-routed`, `eco-compare-bad` on run top-r13 | the routed netlist proved equivalent to the fixed RTL (4,134 partitions); the layout comparison refused a DEF without nets |
| project scripts on run top-r13: `xcheck`, `scan-shift-lane`, `scan-shift-top`, `flat-timing`, `targets-lane`, `targets-top`, with `xcheck-bad`, `scan-shift-bad`, `flat-timing-bad`, `offset-table-bad`, `targets-bad` | every check passed and each rejected its bad input; flat timing: setup +15.3 ps at SS (inside a lane), hold +7.1 ps at FF, core_clk insertion 537.6 ps and skew 76.5 ps, all 8 SRAM offsets within plan |

Release 1.3's verdicts, from a fresh clone with an empty build folder and the locked limits beside it, each as it
came out:

| run | verdict |
|---|---|
| `make -j4 signoff` at commit c5b9ac0: lane sign-off with `--record` | SIGNOFF PASS, 27 passed |
| the same make: offset stage, `make top-fix` | both offset stages PASS (0 of 16 outside the plan); ECO stage PASS, 6 cells added, 0 routing violations, after a first routing session that stopped on DRT-1231 |
| `signoff run signoff/qrd_lane.toml --release` at c5b9ac0 | SIGNOFF PASS, 28 passed |
| the same make: top sign-off with `--record` | stopped after ERROR on bench and coverage and FAIL on design: the patched RTL and bench copy had not been written, since the top's sign-off target did not ask for it (fixed in commit 8973760) |
| `make -j4 signoff` again at commit 8973760, reusing the built databases | lane SIGNOFF PASS, 27 passed; top SIGNOFF PASS, 31 passed; every project script passed and each rejected its bad input; make exited 0 |
| `signoff run signoff/qrd_top_eco.toml --release` | SIGNOFF PASS, 32 passed |
| `make handoff HANDOFF_LANE_RUN=lane-rel13 HANDOFF_TOP_RUN=top-rel13`, `make handoff-bad` | every view built and read back (25 read-backs), each broken view refused, and the manifest, generated at commit 8973760 with a clean work tree, gives sign-off PASS for both runs |
| `signoff run signoff/qrd_lane.toml --release` at 8973760 | SIGNOFF PASS, 28 passed |

The clean build's routed DEF and Verilog of both levels equal those of the working build's runs lane-r13 and top-r13,
and the `--record` runs rewrote runs/signoff.csv byte for byte. The commits after the release add these verdicts, the
records in runs/, the generated tables of the documents and this README. One changes what the build reads: commit
37f598f writes the equivalence proof's three clock gate black boxes with one macro, and `make equiv-fix
equiv-fix-routed equiv-fix-bad` passed again on the release's build at that commit.

**Release 1.2 was rebuilt and signed off from a clean checkout.** One `make -j4
signoff` in a fresh clone of commit ce9fa00, with an empty build folder, rebuilt both levels from RTL to GDS, took the
routed top through the ECO stage, and gave SIGNOFF PASS at both levels with `--record`. Every project script passed
in it: flat timing in both modes at SS and FF, the clock targets (insertion, skew, the eight SRAM offsets at both
corners), the scan shift through all 22 chains, the four-state check and the target checks, each also on its bad
input. `make handoff` then built and read back every view, and `signoff run --release` passed on each level (runs
lane-rebuild and top-rebuild, record *Clean-checkout rebuild of release 1.2*). The rebuilt databases are the same
design as those of runs lane-route2 and top-route8: their routed DEF, Verilog and SPEF are equal apart from date
lines. The pending list is empty.

**Release 1.2** is commit ce9fa00. Its verdicts, from the clean clone, each as it came out:

| run | verdict |
|---|---|
| `make -j4 signoff`: `signoff run signoff/qrd_lane.toml --record` | SIGNOFF PASS, 26 passed; the clone had no locked limits beside it when this run started, so its lock check was not applicable, and the `--release` run below compared them |
| `make -j4 signoff`: `make top-eco` | ECO stage PASS: 0 of 16 offsets outside the plan after one pass of Vt swaps, no routing |
| `make -j4 signoff`: `signoff run signoff/qrd_top.toml --record` | SIGNOFF PASS, 29 passed |
| `make -j4 signoff`: `make signoff-scripts` | every check passed, and each rejected its bad input: `xcheck-bad`, `scan-shift-bad`, `flat-timing-bad`, `offset-table-bad`, `targets-bad` |
| `signoff run signoff/qrd_lane.toml --release` | SIGNOFF PASS, 28 passed |
| `signoff run signoff/qrd_top.toml --release` | SIGNOFF PASS, 30 passed |
| `make handoff HANDOFF_LANE_RUN=lane-rebuild HANDOFF_TOP_RUN=top-rebuild`, `make handoff-bad` | every view built and read back (22 read-backs), each broken view refused, and the manifest, generated at commit ce9fa00 with a clean work tree, gives sign-off PASS for both runs |

The commit after the release adds these verdicts, the records in runs/ and this README; nothing that the build reads
changed.

**Release 1.1** is commit 71b0afe, signed off in the working checkout rather than a fresh clone: the lane's database
was that of run lane-route2 and the top was rebuilt from its clock tree on from the placed database of run top-route7.
The lane gave SIGNOFF PASS with `--record` (27 passed) and `--release` (28). The top's first `--record` run gave
SIGNOFF FAIL, 28 passed, on one item: the pending row of the port skew, which the run met (21.5 ps against 50 ps),
failed as stale. With the row removed, `--release` gave SIGNOFF PASS (30 passed) and a second `--record` SIGNOFF PASS
(29). The project scripts passed, after a first run of `targets-top` and `targets-bad` beside the top's sign-off
had failed for want of its report, and `make handoff` passed.

**Release 1.0** is commit 1978de5, recorded as not signed off at the top: its top failed on the port skew (58.3 ps
against 50), and the project's scripts missed the core_clk insertion (626.8 ps against 600) and skew (172.1 ps
against 100) and the SS offsets of the SRAMs of lanes 2 and 3 (run top-route7, commit 0311f49).

What closed them (run top-route8, *Alzey-QRD specification*, section Top clock tree):

- The register tree is balanced in the clock tree hook. The tree builder had hung whole subtrees of the middle
  columns on nodes at the ends of the north strip, so the top's registers spread over 185 ps at global route (run
  top-route7). A detour step moves a tree buffer beside a last-level node onto it, and then every subtree whose latest
  register is early gets pads ahead of it, from the root down. At global route the registers spread over 31 ps.
- The SRAM branches are built 25 ps earlier than the plan, since extraction made them late against the registers, and
  an ECO stage on the routed top (`make top-eco`) slows each branch that is too early by swapping its gate and pads to
  RVT on the same wires, measured on its own extraction at SS and FF. One pass swapped two cells on each western
  branch and needed no routing.

**RTL freeze.** The RTL was frozen at commit 78f8479. Later RTL changes each came from a failing test or a timing
report, given in its commit message: the capture FIFO's reset handshake (*Alzey-QRD design review*, A1) and the
decoder port slice (C1).

## Known weaknesses

- Setup at SS on the top of release 1.2 is thin: +5.4 ps on ``dec_ready`` into the decoder port slice (run
  top-route8), because the slice's ``out_free`` gate drove a 63 um wire itself. Release 1.3's ECO gives that wire a
  buffer, which raised setup to +22.0 ps (runs top-r13a and top-rel13), and the hold that this cost on one path is
  bought back with three hold buffers (record *Release 1.3: the readback slot fix as an ECO on the routed top*).
- The ECO's detailed route did not keep to the changed nets: it rewired 105 others, 71 of them clock nets with the
  clock root among them, and it stopped once on a pin without access on an untouched scan enable net. The SRAM
  offsets were measured again (all within the plan, within 0.5 ps of release 1.2's), and sign-off judges the whole
  routed top. Holding every other wire would need the routed nets spliced into the DEF, which was not tried.
- In the working build of release 1.3, the lane's fast Liberty view written again was not byte-equal to the one
  written from the same routed lane an hour earlier, while two more writes since agree with each other and with the
  clean build's (run lane-rel13). Its new checksum made the top's stages look out of date there, and the routed top
  and the ECO stage were run with make told to keep release 1.2's routed top as it was (`make -o`). The earlier view
  was not kept, so the difference was not read; the rebuild of release 1.2 saw ``write_timing_model`` write some
  timing groups in another order from one session to the next (record *Clean-checkout rebuild of release 1.2*), which
  would explain it. A make whose view comes out in another order rebuilds the top from its floorplan.
- Hold at FF is thin on both levels: +4.8 ps at the top (+4.9 ps in release 1.2) in shift mode (``seq_data[48]``
  into the receiver) and +7.1 ps in functional mode, and +7.6 ps in the lane, at sign-off (runs top-rel13 and
  lane-rel13).
- The western SRAMs' offsets sit at 86.9 to 89.6 ps at SS and 68.1 to 70.3 ps at FF (run top-rel13), within 20 ps of the
  plan at both corners but on opposite sides of it. Their branches hold less wire than the register tree, so their
  offset shrinks less at FF, and a Vt swap cannot move the two corners apart (*Alzey-QRD offset schedule*).
- The top's logic still gathers over the middle lanes rather than at the west and east ends that the plan draws.
  Regions at the ends made global placement diverge twice (run top-route1).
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
- The lane's slow Liberty wants 138 ps of hold on ``adc_data`` against the 150 ps that the lane's constraints
  assume.
- The scan shift simulation is zero-delay and two-state, and exercises shift alone.

## Build, check and hand off

The test command is `make ci`, which CI runs through `.ci/run` from an empty build folder. On both levels it runs the
sign-off command's lock, design, bench, coverage and mutant checks and its early check of each level's constraints,
takes the lane flow through detailed placement, and holds the placed lane to the floorplan and scan targets and to a
connected power grid and legal placement. Each of those two checks is also run on a bad case that it must reject.

`make -j4 signoff` builds release 1.3. It rebuilds both levels to GDS from the frozen sources of release 1.2, takes
the routed top through the ECO stage on its SRAM clock offsets (`make top-eco`, *Alzey-QRD offset schedule*), applies
the readback slot fix to that top and runs the offset stage again (`make top-fix`), runs the whole sign-off of the
lane and of the fixed top (`signoff/qrd_top_eco.toml`) with `--record`, the lane's beside the top's build, and then
the project's own checks, each of which is also run on a bad input that it must reject. `make signoff-qrd_top` still
judges release 1.2's top, and release 1.2 builds from its own commit, ce9fa00.

| target | what it checks | bad input |
|---|---|---|
| `xcheck` | four-state simulation of the top in Icarus from an unknown power-up state; no control output unknown after reset | one reset removed |
| `scan-shift-lane`, `scan-shift-top` | a pattern shifted through every chain of the routed netlists, lane alone and flat top, against the traced length and inversion | one chain link cut |
| `flat-timing` | flat timing in sta with every netlist and SPEF, both modes, SS and FF, the converter bus on its own; clock insertion and skew from the top pins and the SRAM offsets against the offset schedule | missing SPEF, broken link, open lane input, short SPEF |
| `targets-lane`, `targets-top` | the lane's frozen outline, top channels, SLVT share, hold-buffer share with the buffers sorted by the endpoints they serve, and the IR split between the levels | extra hold buffers and SLVT cells, a lane die off its outline, a moved lane, a high drop |
| `offset-table-bad` | the generator of the offset schedule's built table refuses a report without one SRAM and a report judged against another plan | as named |
| `top-fix-bad`, `eco-compare-bad` | the ECO's patch step refuses a patch that names a missing pin, and the layout comparison of the ECO refuses a DEF without nets | as named |
| `equiv-fix`, `equiv-fix-routed` | eqy proves the patched synthesized netlist and the routed netlist of release 1.3 equivalent to a synthesis of the fixed RTL, scan held functional, lanes and SRAMs as black boxes; an undecided partition fails | `equiv-fix-bad`: release 1.2's netlist must fail |

The sign-off command itself checks coverage, mutants, timing, DRC, LVS, power and IR drop; these scripts cover only
what it does not measure. Outside `make signoff`:

| target | what it does |
|---|---|
| `offset-table TABLE_RUN=run`, `outline-table TABLE_RUN=run` | writes the generated tables of *Alzey-QRD offset schedule* and *Alzey-QRD integration notes* from the routed, extracted top |
| `handoff HANDOFF_LANE_RUN=run HANDOFF_TOP_RUN=run` | builds the hand-off views of both levels, with the top's timing models in both modes, into build/handoff/ from the routed databases and sign-off's parasitics, reads each back once, and writes a manifest with the run and commit of each file; `handoff-bad` shows that the read-back fails on a broken view |
| `top-pictures`, `lane-unit-picture`, `lane-picture` | the pictures of the routed top (cells by unit, and the clock tree by branch), the routed lane's cells by unit with its pins, and the lane's from the flow's final placement view, written to build/pictures or to `PICTURE_DIR` |

A release also runs `signoff run signoff/NAME.toml --release` on each level, which applies the release bars.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also
uses OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, as installed on the
build machine.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim has our own SRAM models |
| tb/, tests/ | the top-level testbench, the lane-alone bench, the four-state check and the vectors that model/gen_vectors.py writes |
| model/ | the bit-exact reference model |
| constraints/ | SDC for each level and mode |
| flow/ | flow settings and our own Tcl hooks, by level, and the hand-off views |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, design review, verification plan, offset schedule, integration notes |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
| scripts/ | the floorplan and scan checker, the project's own sign-off scripts, the table generators and the pictures |

`make -j4 signoff` runs outside CI. From an empty build folder on 15 cores it took about three hours for release 1.3
(run top-rel13: 126 minutes up to the top's sign-off, and 49 minutes for both sign-offs and the project scripts in
the second make) and 250 minutes for release 1.2 (run top-rebuild).
runs/signoff.csv holds the figures that `signoff run --record` wrote.
