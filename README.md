# Alzey-QRD

Alzey-QRD is the readout discriminator and detection-event former of a superconducting-qubit control ASIC. It takes four
feedlines of converter samples, integrates each tone of each feedline against a matched-filter kernel, classifies the
result against a two-state model that tracks drift, and sends outcomes, scores and detection events to the pulse
sequencer and the QEC decoder. It is built in ASAP7 at 1.0 GHz as one top level, `qrd_top`, with four copies of a
hardened channel partition, `qrd_lane`, and eight SRAM macros, with full scan. Each lane serves three tones, because
four synthesized to more than twice the planned lane size (run record *Trial synthesis and the number of tones*).

![placed qrd_top](runs/top-place.png)

The placed top from run top-place: the four lanes in a row along the south edge, the hard-blocked channels between them
in red, and each lane's kernel and history macros above it with the top's logic between them.

**Status.** The design is not signed off. The lane is routed to GDS and signed off: its whole sign-off run gives
SIGNOFF PASS (run lane-signoff). The top is being taken through its clock tree and routing on the lane's hand-off
views, and its open items are listed in signoff/pending.

**RTL freeze.** The RTL is frozen at commit 78f8479 (*Three tones a lane, and marked lanes in EVENT and SCORES*), the
last commit that changed rtl/. Coverage joined CI then. A later RTL change needs a reason from a report, a review or
a failing test, given in its commit message.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Placed slacks have
ideal clocks and rest on the SRAMs' typical-only model, so they are estimates. Each figure names the run in
[runs/](runs/runs.rst) that made it, or the testbench run.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, lane | 1.0 GHz | +11.2 ps routed, extracted | lane-route |
| core_clk setup, top | 1.0 GHz | +2.3 ps placed | top-place |
| adc_clk setup | 500 MHz | +840.1 ps lane, +864.3 ps top, placed | lane-t3-place, top-place |
| hold, lane | 0 ps | +23.3 ps SS, +12.9 ps FF functional; -92.8 ps SS shift (open) | lane-route |
| core_clk setup, top, global route | 1.0 GHz | -129.0 ps (no repair at global route) | top-cts-grt |
| hold, top | 0 ps | -47.8 ps FF at global route, lane outputs into the top | top-cts-grt |
| lane rate | at least 2 GS/s | 2.000 GS/s | bench run workload |
| last sample to event | at most 28 ns | 19.8 ns (RTL) | bench run workload |
| partition starting utilization | 62% | 62.2% | lane-t3-place |
| plain top channels | at most 8 um | 7.99 um, no cell in a channel | top-place |
| SLVT share | at most 28% a level | 0% lane, 0% top | lane-t3-place, top-place |
| insertion delay, skew | 600/350 ps, 100/80 ps | top registers 701-775 ps (74) at SS from the top pin, over the target; lane alone core 205-269 ps (64), adc 92-111 ps (20) | top-cts-grt, lane-route |
| scheduled offsets | at most 150 ps, within 20 ps of plan | SRAMs 84-154 ps early at SS against 100 planned, not within 20 ps | top-cts-grt |
| hold buffers | at most 8% lane, 10% top | 2.46% lane, 9.6% top after its first tree | lane-route, top-cts-grt |
| static IR drop | 1% lane, 2% top | 0.287% lane; top not measured | lane-route |
| port budgets | 0.9/0.2, 0.45, 0.5, 0.55 ns | constrained; placed slack positive, not measured after a clock tree | top-place |
| cells per lane | about 27,000 planned | 46,019 synthesized at three tones | lane-t3-place |

The testbench reaches 99.7% of the RTL's lines and 99.4% of its branches, and the sign-off command's mutant check catches
29 of 30 and 19 of 20 at the top and 27 of 30 and 18 of 20 at the lane (*Alzey-QRD verification*).

## Tests

The test command is `make ci`, which CI runs through `.ci/run` from an empty build folder. On both levels it runs the
sign-off command's lock, design, bench, coverage and mutant checks and its early check of each level's constraints, takes the lane
flow through detailed placement, and holds the placed lane to the floorplan and scan targets and to a connected power
grid and legal placement. Each of those two checks is also run on a bad case that it must reject.

`make xcheck` runs a four-state simulation of the top in Icarus from an unknown power-up state and fails if a control
output is unknown after reset (`make xcheck-bad` shows it failing on a copy with one reset removed). It runs with
`make signoff`, outside CI.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, as installed on the
build machine.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim has our own SRAM models |
| tb/, tests/cases/ | the top-level testbench and the vectors that model/gen_vectors.py writes |
| model/ | the bit-exact reference model |
| constraints/ | SDC for each level and mode |
| flow/ | flow settings and our own Tcl hooks, by level |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, verification plan |
| runs/ | the table of runs and a record of each run that decided something |
| scripts/ | the floorplan and scan checker, and the layout picture |

`make signoff` rebuilds every level to GDS and runs the whole sign-off. It takes hours and runs outside CI.
