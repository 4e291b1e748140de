# Alzey-QRD

Alzey-QRD is the readout discriminator and detection-event former of a superconducting-qubit control ASIC. It takes four
feedlines of converter samples, integrates each tone of each feedline against a matched-filter kernel, classifies the
result against a two-state model that tracks drift, and sends outcomes, scores and detection events to the pulse
sequencer and the QEC decoder. It is built in ASAP7 at 1.0 GHz as one top level, `qrd_top`, with four copies of a
hardened channel partition, `qrd_lane`, and eight SRAM macros, with full scan.

![placed qrd_top](runs/top-place.png)

The picture is the placed top (run top-place): the four lanes in a row along the south edge, each with its kernel and
history macros above it.

**Status.** The design is not signed off. Both levels are placed at 1.0 GHz at full size. The clock trees, routing,
GDS and the whole sign-off runs are the next work, and every check not yet run is listed below as not measured.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Before the clock tree
the clocks are ideal, so these slacks are estimates. Each figure names the run in [runs/](runs/runs.rst) that made it.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, lane | 1.0 GHz | +12.5 ps placed, ideal clocks | lane-t3-place |
| core_clk setup, top | 1.0 GHz | +2.3 ps placed, ideal clocks | top-place |
| adc_clk setup, lane and top | 500 MHz | +840.1 ps lane, +864.3 ps top | lane-t3-place, top-place |
| hold, both corners | 0 ps | not measured (needs the clock tree) | |
| lane rate | at least 2 GS/s | 2.000 GS/s | bench run workload |
| last sample to event | at most 28 ns | 19.8 ns (RTL) | bench run workload |
| partition starting utilization | 62% | 62.2% | lane-t3-place |
| plain top channels | at most 8 um | 7.99 um, no cell in a channel | top-place |
| SLVT share | at most 28% a level | 0% lane, 0% top | lane-t3-place, top-place |
| insertion delay, skew | 600/350 ps, 100/80 ps | not measured | |
| scheduled offsets | at most 150 ps, within 20 ps of plan | not measured | |
| hold buffers | at most 8% lane, 10% top | not measured | |
| static IR drop | 1% lane, 2% top | not measured | |
| converter bus, sequencer, decoder, outcome budgets | 0.9/0.2, 0.45, 0.5, 0.55 ns | constrained, not yet measured after a clock tree | |
| cells per lane | about 27,000 planned | 46,019 synthesized at three tones | lane-t3-place |

## Tests

The test command is `make ci` (CI runs it through `.ci/run`). It runs, on both levels, the sign-off command's lock,
design, bench and mutant checks, the lane flow through global placement, the sign-off command's early check of each
level's constraints, and the project's floorplan and scan check (and that check against a bad case it must reject).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, all as installed on the
build machine.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/sim has our own SRAM models |
| tb/, tests/cases/ | the top-level testbench and the vectors that model/gen_vectors.py writes |
| model/ | the bit-exact reference model |
| constraints/ | SDC for each level and mode |
| flow/ | flow settings and our own Tcl hooks, by level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, design review, verification plan |
| runs/ | the table of runs and a record of each run that decided something |
| scripts/ | the floorplan and scan checker and the layout picture |

`make signoff` rebuilds every level to GDS and runs the whole sign-off. It takes hours and runs outside CI.
