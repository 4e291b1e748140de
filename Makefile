# Alzey-QRD builds and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
CHECKS = build/checks
LEVELS = qrd_lane qrd_top
CI_LEVELS = $(LEVELS)
OPENROAD_PYTHON = openroad -python -no_splash -exit

include flow/lane/lane.mk
include flow/lane/abstract.mk
include flow/lane/trial.mk
include flow/top/top.mk
include flow/top/eco.mk
include flow/top/fix.mk
include flow/common/scan_shift.mk
include flow/common/flat_timing.mk
include flow/common/offsets.mk
include flow/common/targets.mk
include flow/common/pictures.mk
include flow/handoff/handoff.mk

.PHONY: ci ci-checks bench mutants coverage early floorplan-check floorplan-check-bad supply-check supply-check-bad signoff
.PHONY: xcheck xcheck-bad pass-collision signoff-scripts signoff-levels signoff-qrd_lane signoff-qrd_top handoff
.PHONY: $(addprefix bench-,$(CI_LEVELS)) $(addprefix mutants-,$(CI_LEVELS)) $(addprefix coverage-,$(CI_LEVELS))
.PHONY: early-qrd_lane early-qrd_top

# continuous integration
# The checks run side by side, each tool on at most JOBS cores, and each keeps its output together.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-checks

ci-checks: bench mutants coverage early floorplan-check floorplan-check-bad supply-check supply-check-bad \
  pass-collision readback-latency readback-latency-bad reset-edge reset-edge-bad reset-edge-test-bad lane-score \
  lane-score-bad

# Mutants run once the bench has passed, since a failing run counts every mutant as caught.
$(addprefix mutants-,$(CI_LEVELS)): mutants-%: bench-%

# RTL and testbench
bench: $(addprefix bench-,$(CI_LEVELS))

$(addprefix bench-,$(CI_LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out $(CHECKS)/$*.bench

mutants: $(addprefix mutants-,$(CI_LEVELS))

# Coverage joined CI at RTL freeze.
coverage: $(addprefix coverage-,$(CI_LEVELS))

$(addprefix coverage-,$(CI_LEVELS)): coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(JOBS) --out $(CHECKS)/$*.coverage

$(addprefix mutants-,$(CI_LEVELS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(JOBS) --out $(CHECKS)/$*.mutants

# constraints before routing
# The lane is judged on its placed database with its taps, the top on its synthesized netlist. The top's check reads
# the lane's Liberty, so the views are written afresh from the lane placed here and take the place of the routed
# lane's views, and the paths across the lane's pins are judged with the current lane.
early: early-qrd_lane early-qrd_top

early-qrd_lane: lane-place
	$(SIGNOFF) run signoff/qrd_lane.toml --early $(LANE_RESULTS)/3_place.odb -j $(JOBS) --out $(CHECKS)/qrd_lane.early

early-qrd_top: top-synth lane-place
	$(MAKE) --no-print-directory lane-abstract
	$(SIGNOFF) run signoff/qrd_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane=$(LANE_RESULTS) -j $(JOBS) \
	  --out $(CHECKS)/qrd_top.early

# floorplan and scan targets
# The top is held to them as well once its placed database exists.
ASAP7_LEFS = $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef)

floorplan-check: lane-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level lane --config flow/lane/config.mk \
	  --floorplan $(LANE_RESULTS)/2_floorplan.odb --placed $(LANE_RESULTS)/3_place.odb
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py --level top --config flow/top/config.mk \
	    --placed $(TOP_RESULTS)/3_place.odb; \
	fi

# The checker must reject a small lane that breaks its rules, each failure named. Its one spare group sits in one
# corner, unfixed and unpowered, with a flop, an open input and a connected output.
FLOORPLAN_BAD_FAILURES = "lane aspect" "lane outline" "start utilization" "pin sides" "kernel pins" \
  "routing layer setting" "pin layers" "spare cells" "spare gates" "spare ties" "spare supplies" "spare placement" \
  "spare spread" "scan chain count" "scan chain scan_in\[0\] domain" "scan chain scan_in\[0\] synchronizer" \
  "scan flops chained"

floorplan-check-bad:
	@mkdir -p $(CHECKS)
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py --level lane --config tests/cases/lane_bad.mk $(ASAP7_LEFS) \
	  --placed tests/cases/lane_bad.def > $(CHECKS)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan.py passed a lane that breaks its rules"; exit 1; \
	fi
	for failure in $(FLOORPLAN_BAD_FAILURES); do \
	  grep -q "^FAIL $$failure:" $(CHECKS)/floorplan_bad.log || { echo "not reported: $$failure"; exit 1; }; \
	done
	@echo "check_floorplan.py rejected tests/cases/lane_bad.def as expected"

# supplies and placement of the placed lane
# The stock flow's own grid check is switched off, so the placed lane is held to it here. The database before the power
# grid has no supply net and must fail.
SUPPLY_CHECK = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash scripts/check_supplies.tcl

supply-check: lane-place
	CHECK_DB=$(LANE_RESULTS)/3_place.odb $(SUPPLY_CHECK)

supply-check-bad: lane-place
	@mkdir -p $(CHECKS)
	if CHECK_DB=$(LANE_RESULTS)/2_3_floorplan_tapcell.odb $(SUPPLY_CHECK) > $(CHECKS)/supply_bad.log 2>&1; then \
	  echo "check_supplies.tcl passed a lane without its power grid"; exit 1; \
	fi
	grep -q "^FAIL supply" $(CHECKS)/supply_bad.log
	@echo "check_supplies.tcl rejected the lane before its power grid as expected"

# reset X check in four-state simulation
# The kit's cell models are pulled out of the platform at build time and never kept in the tree. The bad copy of the
# RTL loses the reset of the arbiter's dec_valid register, and the bench must catch it.
XCHECK = build/xcheck
XCHECK_CELLS = AO22x2_ASAP7_75t_R ICGx1_ASAP7_75t_R INVx2_ASAP7_75t_R
XCHECK_RTL = rtl
XCHECK_SOURCES = qrd_pkg.sv $(filter-out qrd_pkg.sv,$(notdir $(wildcard rtl/*.sv))) \
  $(addprefix sim/,$(notdir $(wildcard rtl/sim/*.sv)))
XCHECK_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_RESET_LINE = dec_valid_register <= 1'b0;

$(XCHECK)/kit_cells.v:
	@mkdir -p $(XCHECK)
	: > $@.tmp
	for cell in $(XCHECK_CELLS); do \
	  awk -v cell=$$cell '$$1 == "module" && $$2 ~ "^" cell "[ (]*$$" {on = 1} on {print} on && /^endmodule/ {on = 0}' \
	    $(XCHECK_STDCELL)/*.v >> $@.tmp; \
	  grep -q "^module $$cell\b" $@.tmp || { echo "cell $$cell not found in $(XCHECK_STDCELL)"; exit 1; }; \
	done
	awk '$$1 == "primitive" && $$2 == "altos_latch" {on = 1} on {print} on && /^endprimitive/ {exit}' \
	  $(XCHECK_STDCELL)/*.v >> $@.tmp
	grep -q "^primitive altos_latch" $@.tmp
	mv $@.tmp $@

xcheck: $(XCHECK)/kit_cells.v
	iverilog -g2012 -s reset_xcheck_tb -o $(XCHECK)/good.vvp $< $(addprefix $(XCHECK_RTL)/,$(XCHECK_SOURCES)) \
	  tests/reset_xcheck_tb.sv
	vvp -n $(XCHECK)/good.vvp | tee $(XCHECK)/good.log
	grep -q "^XCHECK PASS$$" $(XCHECK)/good.log

xcheck-bad: $(XCHECK)/kit_cells.v
	rm -rf $(XCHECK)/bad
	mkdir -p $(XCHECK)/bad
	cp -r $(XCHECK_RTL) $(XCHECK)/bad/rtl
	sed -i "/$(XCHECK_RESET_LINE)/d" $(XCHECK)/bad/rtl/qrd_output_arbiter.sv
	if cmp -s $(XCHECK_RTL)/qrd_output_arbiter.sv $(XCHECK)/bad/rtl/qrd_output_arbiter.sv; then \
	  echo "reset of dec_valid_register not found in qrd_output_arbiter.sv"; exit 1; \
	fi
	iverilog -g2012 -s reset_xcheck_tb -o $(XCHECK)/bad/bad.vvp $< $(addprefix $(XCHECK)/bad/rtl/,$(XCHECK_SOURCES)) \
	  tests/reset_xcheck_tb.sv
	vvp -n $(XCHECK)/bad/bad.vvp > $(XCHECK)/bad/bad.log
	if grep -q "^XCHECK PASS$$" $(XCHECK)/bad/bad.log || ! grep -q "^XCHECK FAIL$$" $(XCHECK)/bad/bad.log; then \
	  echo "reset_xcheck_tb did not fail without the dec_valid reset"; exit 1; \
	fi
	grep "^FAIL" $(XCHECK)/bad/bad.log | head -5
	@echo "reset_xcheck_tb failed without the dec_valid reset as expected"

# core resets with no core_clk edge inside
# The bench is built with Verilator from the design's file list, as the event latency bench is. The bad copy of the RTL
# loses the port synchronizer from the gates of seq_ready, dec_valid and outcome_valid, and the bench must catch each.
# The test-mode bad copy holds outcome_valid low while scan_mode is high, and the bench's case C must catch it.
RESET_EDGE = $(CHECKS)/reset_edge
RESET_EDGE_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/qrd_top.json"))["files"])')
RESET_EDGE_SEED = 1
RESET_EDGE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
  --top-module qrd_reset_edge_tb -o bench
RESET_EDGE_GATES = qrd_seq_receiver.sv qrd_dec_slice.sv qrd_event_former.sv
RESET_EDGE_CAUGHT = "seq_ready rise" "dec_valid rise" "outcome_valid after release" "DELAY0 after release"
RESET_EDGE_FOLLOWING = seq_ready rise|dec_valid rise|outcome_valid after release|DELAY0 after release|NOP transfer|decoder stream|seq_ready hold

.PHONY: reset-edge reset-edge-bad reset-edge-test-bad

reset-edge: $(XCHECK)/kit_cells.v
	@mkdir -p $(RESET_EDGE)
	$(RESET_EDGE_VERILATOR) --Mdir $(RESET_EDGE)/obj $< rtl/sim/*.sv $(RESET_EDGE_RTL) tests/qrd_reset_edge_tb.sv \
	  > $(RESET_EDGE)/build.log 2>&1
	$(RESET_EDGE)/obj/bench +seed=$(RESET_EDGE_SEED) > $(RESET_EDGE)/good.log 2>&1
	grep "^case " $(RESET_EDGE)/good.log
	grep "^RESET EDGE DONE " $(RESET_EDGE)/good.log
	grep -v -e "^- " -e "^$$" $(RESET_EDGE)/good.log | tail -1 | grep -q "^BENCH PASS$$"
	if grep -q -e "^BENCH FAIL" -e "^ERROR" -e "^FAIL " $(RESET_EDGE)/good.log; then exit 1; fi

# The other failures that the bad copy may show follow from the same early rise.
reset-edge-bad: $(XCHECK)/kit_cells.v
	rm -rf $(RESET_EDGE)/bad
	mkdir -p $(RESET_EDGE)/bad
	cp -r rtl $(RESET_EDGE)/bad/rtl
	sed -i '/assign seq_ready = /s/ & port_rst_n;/;/' $(RESET_EDGE)/bad/rtl/qrd_seq_receiver.sv
	sed -i '/assign dec_valid = /s/ & port_rst_n;/;/' $(RESET_EDGE)/bad/rtl/qrd_dec_slice.sv
	sed -i '/assign outcome_valid = /s/ & port_rst_n;/;/' $(RESET_EDGE)/bad/rtl/qrd_event_former.sv
	for file in $(RESET_EDGE_GATES); do \
	  if cmp -s rtl/$$file $(RESET_EDGE)/bad/rtl/$$file; then echo "port gate not found in $$file"; exit 1; fi; \
	done
	$(RESET_EDGE_VERILATOR) --Mdir $(RESET_EDGE)/bad/obj $< $(RESET_EDGE)/bad/rtl/sim/*.sv \
	  $(patsubst rtl/%,$(RESET_EDGE)/bad/rtl/%,$(RESET_EDGE_RTL)) tests/qrd_reset_edge_tb.sv > $(RESET_EDGE)/bad/build.log 2>&1
	$(RESET_EDGE)/bad/obj/bench +seed=$(RESET_EDGE_SEED) > $(RESET_EDGE)/bad/bad.log 2>&1
	grep "^RESET EDGE DONE " $(RESET_EDGE)/bad/bad.log
	if grep -q "^BENCH PASS$$" $(RESET_EDGE)/bad/bad.log || ! grep -q "^BENCH FAIL" $(RESET_EDGE)/bad/bad.log; then \
	  echo "qrd_reset_edge_tb did not fail without the port synchronizers"; exit 1; \
	fi
	for check in $(RESET_EDGE_CAUGHT); do \
	  grep -q "^FAIL $$check:" $(RESET_EDGE)/bad/bad.log || { echo "not caught: $$check"; exit 1; }; \
	done
	if grep "^FAIL " $(RESET_EDGE)/bad/bad.log | grep -v -E "^FAIL ($(RESET_EDGE_FOLLOWING)): "; then \
	  echo "qrd_reset_edge_tb failed for another reason than the port gates"; exit 1; \
	fi
	grep "^FAIL " $(RESET_EDGE)/bad/bad.log
	@echo "qrd_reset_edge_tb failed without the port synchronizers as expected"

# The round that case C forms before its reset and its EVENT packet also go unseen at the outcome port.
RESET_EDGE_TEST_FOLLOWING = round in test mode|decoder stream|bench scenario

reset-edge-test-bad: $(XCHECK)/kit_cells.v
	rm -rf $(RESET_EDGE)/test_bad
	mkdir -p $(RESET_EDGE)/test_bad
	cp -r rtl $(RESET_EDGE)/test_bad/rtl
	sed -i '/assign outcome_valid = /s/ & port_rst_n;/ \& port_rst_n \& !scan_mode;/' \
	  $(RESET_EDGE)/test_bad/rtl/qrd_event_former.sv
	if cmp -s rtl/qrd_event_former.sv $(RESET_EDGE)/test_bad/rtl/qrd_event_former.sv; then \
	  echo "outcome port gate not found in qrd_event_former.sv"; exit 1; \
	fi
	$(RESET_EDGE_VERILATOR) --Mdir $(RESET_EDGE)/test_bad/obj $< $(RESET_EDGE)/test_bad/rtl/sim/*.sv \
	  $(patsubst rtl/%,$(RESET_EDGE)/test_bad/rtl/%,$(RESET_EDGE_RTL)) tests/qrd_reset_edge_tb.sv \
	  > $(RESET_EDGE)/test_bad/build.log 2>&1
	$(RESET_EDGE)/test_bad/obj/bench +seed=$(RESET_EDGE_SEED) > $(RESET_EDGE)/test_bad/bad.log 2>&1
	grep "^RESET EDGE DONE " $(RESET_EDGE)/test_bad/bad.log
	if grep -q "^BENCH PASS$$" $(RESET_EDGE)/test_bad/bad.log || ! grep -q "^BENCH FAIL" $(RESET_EDGE)/test_bad/bad.log; then \
	  echo "qrd_reset_edge_tb did not fail with outcome_valid held low in test mode"; exit 1; \
	fi
	grep -q "^FAIL round in test mode:" $(RESET_EDGE)/test_bad/bad.log || { echo "not caught: round in test mode"; exit 1; }
	if grep "^FAIL " $(RESET_EDGE)/test_bad/bad.log | grep -v -E "^FAIL ($(RESET_EDGE_TEST_FOLLOWING)): "; then \
	  echo "qrd_reset_edge_tb failed for another reason than the outcome port in test mode"; exit 1; \
	fi
	grep "^FAIL " $(RESET_EDGE)/test_bad/bad.log
	@echo "qrd_reset_edge_tb failed with outcome_valid held low in test mode as expected"

# shared-multiplier assertion of the classifier
# The legal schedule changes the centroids in the tracker's cycle and must run silent. A change in cycle 11 after the
# snapshot puts a bias pass onto the next window's sum passes, and the assertion must fire.
PASS_COLLISION = build/checks/pass_collision
PASS_COLLISION_SOURCES = $(addprefix rtl/,qrd_pkg.sv clock_gate.sv qrd_score_multiplier.sv qrd_classifier.sv) \
  tests/pass_collision_tb.sv

pass-collision: $(XCHECK)/kit_cells.v
	@mkdir -p $(PASS_COLLISION)
	iverilog -g2012 -s pass_collision_tb -o $(PASS_COLLISION)/bench.vvp $< $(PASS_COLLISION_SOURCES)
	vvp -n $(PASS_COLLISION)/bench.vvp > $(PASS_COLLISION)/legal.log
	grep -q "^PASS COLLISION DONE change=9$$" $(PASS_COLLISION)/legal.log
	if grep -q -e "two passes" -e "COLLISION FAIL" $(PASS_COLLISION)/legal.log; then \
	  grep -e "two passes" -e "COLLISION FAIL" $(PASS_COLLISION)/legal.log | head -3; exit 1; \
	fi
	vvp -n $(PASS_COLLISION)/bench.vvp +change=11 > $(PASS_COLLISION)/collision.log
	grep -q "^PASS COLLISION DONE change=11$$" $(PASS_COLLISION)/collision.log
	grep -m1 "two passes enter the shared multipliers" $(PASS_COLLISION)/collision.log
	@echo "the assertion stayed silent on the legal schedule and fired on the collision as expected"

# event latency with a READBACK under way, and with SCORES held back behind ERROR bursts
# The bench is built with Verilator as in sign-off, from the design's own file list and the kit's cell models. Sign-off
# runs it only in its coverage and mutants checks, so it also runs here at the specification's 28 ns. The bad case
# sets the bound to 26 ns, a cycle below the worst case at three tones, which stands for a design one cycle over its
# budget, and the run must fail on the latency alone. The held-back SCORES case runs at late 0 and late 1. Its bad
# copy of the RTL lets a SCORES packet start just before a round, as release 1.4.1 did, and it must fail on the latency.
READBACK_LATENCY = $(CHECKS)/readback_latency
READBACK_LATENCY_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/qrd_top.json"))["files"])')
READBACK_LATENCY_BAD = $(READBACK_LATENCY)/bad

.PHONY: readback-latency readback-latency-bad readback-latency-build

readback-latency-build: $(XCHECK)/kit_cells.v
	@mkdir -p $(READBACK_LATENCY)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --Mdir $(READBACK_LATENCY)/obj --top-module qrd_readback_latency_tb -o bench \
	  $< rtl/sim/*.sv $(READBACK_LATENCY_RTL) tests/qrd_readback_latency_tb.sv > $(READBACK_LATENCY)/build.log 2>&1

readback-latency: readback-latency-build
	$(READBACK_LATENCY)/obj/bench +limit_ns=28 +period_ns=1 > $(READBACK_LATENCY)/good.log 2>&1
	grep "^FIGURE readback_event_latency_ns" $(READBACK_LATENCY)/good.log
	grep -v -e "^- " -e "^$$" $(READBACK_LATENCY)/good.log | tail -1 | grep -q "^BENCH PASS$$"
	if grep -q -e "^BENCH FAIL" -e "^ERROR" $(READBACK_LATENCY)/good.log; then exit 1; fi
	$(READBACK_LATENCY)/obj/bench +test=scores_hold +late=0 +limit_ns=28 +period_ns=1 \
	  > $(READBACK_LATENCY)/scores_late0.log 2>&1
	$(READBACK_LATENCY)/obj/bench +test=scores_hold +late=1 +limit_ns=28 +period_ns=1 \
	  > $(READBACK_LATENCY)/scores_late1.log 2>&1
	for log in $(READBACK_LATENCY)/scores_late0.log $(READBACK_LATENCY)/scores_late1.log; do \
	  grep "^FIGURE scores_event_latency_ns" $$log; \
	  awk '/^FIGURE scores_event_latency_ns/ {found = 1; if ($$3 > 28) over = 1} END {exit (!found || over)}' $$log; \
	  grep -v -e "^- " -e "^$$" $$log | tail -1 | grep -q "^BENCH PASS$$"; \
	  if grep -q -e "^BENCH FAIL" -e "^ERROR" $$log; then exit 1; fi; \
	done

readback-latency-bad: readback-latency-build
	$(READBACK_LATENCY)/obj/bench +limit_ns=26 +period_ns=1 > $(READBACK_LATENCY)/bad.log 2>&1
	if grep -q "^BENCH PASS$$" $(READBACK_LATENCY)/bad.log || ! grep -q "^BENCH FAIL" $(READBACK_LATENCY)/bad.log; then \
	  echo "qrd_readback_latency_tb did not fail with its bound at 26 ns"; exit 1; \
	fi
	if grep "^ERROR" $(READBACK_LATENCY)/bad.log | grep -v "exceeds 26.000 ns"; then \
	  echo "qrd_readback_latency_tb failed for another reason than the bound"; exit 1; \
	fi
	grep -m1 "exceeds 26.000 ns" $(READBACK_LATENCY)/bad.log
	grep "^FIGURE readback_event_latency_ns" $(READBACK_LATENCY)/bad.log
	@echo "qrd_readback_latency_tb failed with its bound at 26 ns as expected"
	rm -rf $(READBACK_LATENCY_BAD)
	mkdir -p $(READBACK_LATENCY_BAD)
	cp -r rtl $(READBACK_LATENCY_BAD)/rtl
	sed -i '/take\[KIND_SCORES\]/s/ && !round_soon//' $(READBACK_LATENCY_BAD)/rtl/qrd_output_arbiter.sv
	if cmp -s rtl/qrd_output_arbiter.sv $(READBACK_LATENCY_BAD)/rtl/qrd_output_arbiter.sv; then \
	  echo "the hold on a SCORES start was not found in qrd_output_arbiter.sv"; exit 1; \
	fi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --Mdir $(READBACK_LATENCY_BAD)/obj --top-module qrd_readback_latency_tb -o bench $(XCHECK)/kit_cells.v \
	  $(READBACK_LATENCY_BAD)/rtl/sim/*.sv $(patsubst rtl/%,$(READBACK_LATENCY_BAD)/rtl/%,$(READBACK_LATENCY_RTL)) \
	  tests/qrd_readback_latency_tb.sv > $(READBACK_LATENCY_BAD)/build.log 2>&1
	$(READBACK_LATENCY_BAD)/obj/bench +test=scores_hold +late=0 +limit_ns=28 +period_ns=1 \
	  > $(READBACK_LATENCY_BAD)/scores.log 2>&1
	if grep -q "^BENCH PASS$$" $(READBACK_LATENCY_BAD)/scores.log || \
	  ! grep -q "^BENCH FAIL" $(READBACK_LATENCY_BAD)/scores.log; then \
	  echo "the held-back SCORES case did not fail without the hold"; exit 1; \
	fi
	if grep "^ERROR" $(READBACK_LATENCY_BAD)/scores.log | grep -v -e "exceeds 28.000 ns" -e "cycles late"; then \
	  echo "the held-back SCORES case failed for another reason than the latency"; exit 1; \
	fi
	grep -m1 "exceeds 28.000 ns" $(READBACK_LATENCY_BAD)/scores.log
	grep "^FIGURE scores_event_latency_ns" $(READBACK_LATENCY_BAD)/scores.log
	@echo "the held-back SCORES case failed without the hold as expected"

# score shift and saturation of the lane
# The lane-alone bench is built as above, from the lane's file list, and sign-off likewise runs it only in coverage and
# mutants. The bad case expects scores wrapped to 16 bits instead of saturated, and the run must fail on scores alone.
LANE_SCORE = $(CHECKS)/lane_score
LANE_SCORE_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/qrd_lane.json"))["files"])')

.PHONY: lane-score lane-score-bad lane-score-build

lane-score-build: $(XCHECK)/kit_cells.v
	@mkdir -p $(LANE_SCORE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --Mdir $(LANE_SCORE)/obj --top-module qrd_lane_score_tb -o bench \
	  $< $(LANE_SCORE_RTL) tests/qrd_lane_score_tb.sv > $(LANE_SCORE)/build.log 2>&1

lane-score: lane-score-build
	$(LANE_SCORE)/obj/bench +test=saturation +period_ns=1 > $(LANE_SCORE)/good.log 2>&1
	grep -v -e "^- " -e "^$$" $(LANE_SCORE)/good.log | tail -2
	grep -v -e "^- " -e "^$$" $(LANE_SCORE)/good.log | tail -1 | grep -q "^BENCH PASS$$"
	if grep -q -e "^BENCH FAIL" -e "^ERROR" $(LANE_SCORE)/good.log; then exit 1; fi

lane-score-bad: lane-score-build
	$(LANE_SCORE)/obj/bench +test=saturation +score_model=wrapped +period_ns=1 > $(LANE_SCORE)/bad.log 2>&1
	if grep -q "^BENCH PASS$$" $(LANE_SCORE)/bad.log || ! grep -q "^BENCH FAIL" $(LANE_SCORE)/bad.log; then \
	  echo "qrd_lane_score_tb did not fail with wrapped scores expected"; exit 1; \
	fi
	if grep "^ERROR" $(LANE_SCORE)/bad.log | grep -v "\] score of tone"; then \
	  echo "qrd_lane_score_tb failed for another reason than the scores"; exit 1; \
	fi
	grep -m1 "score of tone" $(LANE_SCORE)/bad.log
	@echo "qrd_lane_score_tb failed with wrapped scores expected, as it should"

# whole sign-off, outside CI
# Each level is rebuilt to GDS and then judged, the lane first, because the top's check of levels reads its run under
# build/signoff. The top is judged after its SRAM offset stage. The project's own checks follow, each with its run on
# a bad input. Under make -j the lane's sign-off runs beside the top's build. The project's checks run whatever the
# levels' verdicts, and the target fails if either part failed.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	exit $$status

signoff-levels: signoff-qrd_lane signoff-qrd_top

signoff-qrd_lane: lane-final
	$(SIGNOFF) run signoff/qrd_lane.toml --record -j $(JOBS)

signoff-qrd_top: top-eco signoff-qrd_lane
	$(SIGNOFF) run signoff/qrd_top.toml --record -j $(SIGNOFF_TOP_JOBS)

signoff-scripts: xcheck xcheck-bad scan-shift-lane scan-shift-top scan-shift-bad flat-timing flat-timing-bad \
  offset-table-bad targets-lane targets-top targets-bad top-fix-bad eco-slew-bad eco-compare eco-compare-bad equiv-routed equiv-bad \
  readback-latency readback-latency-bad reset-edge reset-edge-bad reset-edge-test-bad
