# Flat timing of qrd_top with its four lanes, and its clock targets from the top pins

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLAT_WORK ?= $(FLAT_ROOT)/build/flat
FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
FLAT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLAT_THREADS ?= 2
FLAT_STA = PLATFORM_DIR=$(FLAT_PLATFORM) sta -no_splash -threads $(FLAT_THREADS) -exit

FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)
FLAT_SCRIPTS = $(addprefix $(FLAT_ROOT)/scripts/,flat_design.tcl flat_timing.tcl clock_targets.tcl)
FLAT_SOURCES = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_SCRIPTS) \
  $(wildcard $(FLAT_ROOT)/constraints/qrd_top_*.sdc)

# One session for each mode and corner, since with several corners loaded the delays mix. A stamp is written only
# when a session succeeds, so a failed or missed one runs again.
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_TIMING_STAMPS = $(addprefix $(FLAT_WORK)/,$(addsuffix .done,$(FLAT_SESSIONS)))
FLAT_CLOCK_STAMPS = $(FLAT_WORK)/clocks_SS.done $(FLAT_WORK)/clocks_FF.done

.PHONY: flat-timing flat-timing-bad

flat-timing: $(FLAT_TIMING_STAMPS) $(FLAT_CLOCK_STAMPS)

$(FLAT_TIMING_STAMPS): $(FLAT_WORK)/%.done: $(FLAT_SOURCES)
	@mkdir -p $(FLAT_WORK)/$*
	$(FLAT_INPUTS) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_REPORTS=$(FLAT_WORK)/$* $(FLAT_STA) $(FLAT_ROOT)/scripts/flat_timing.tcl > $(FLAT_WORK)/$*/session.log 2>&1 \
	  || { sed -n '/^path groups/,/^$$/p;/^converter bus/,/^$$/p;/^verdict/,/^$$/p' $(FLAT_WORK)/$*/summary.txt; \
	       tail -5 $(FLAT_WORK)/$*/session.log; exit 1; }
	sed -n '/^path groups/,/^$$/p;/^converter bus/,/^$$/p;/^verdict/,/^$$/p' $(FLAT_WORK)/$*/summary.txt
	touch $@

# A missed clock target fails the session after its report is written.
$(FLAT_CLOCK_STAMPS): $(FLAT_WORK)/clocks_%.done: $(FLAT_SOURCES)
	@mkdir -p $(FLAT_WORK)/clocks_$*
	$(FLAT_INPUTS) FLAT_CORNER=$* FLAT_REPORTS=$(FLAT_WORK)/clocks_$* \
	  $(FLAT_STA) $(FLAT_ROOT)/scripts/clock_targets.tcl > $(FLAT_WORK)/clocks_$*/session.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(FLAT_WORK)/clocks_$*/session.log; exit 1; }
	grep -E '^(PASS|INFO)' $(FLAT_WORK)/clocks_$*/clock_targets.txt
	touch $@

# bad inputs
# Each case must stop the script with its own message: a lane SPEF that is not there, a lane netlist whose first
# scan flop names a cell that no library has, a top netlist that leaves u_lane0's scan_en open, a lane SPEF
# that lacks one net, a top SPEF whose wires have 20 times their resistance, which puts lane inputs over the kit's slew
# limit, and constraints that let adc_data0 change 1 ns before its capturing edge, which misses hold.
FLAT_BAD = $(FLAT_WORK)/bad
FLAT_BAD_SESSION = FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_BAD)/reports $(FLAT_STA) \
  $(FLAT_ROOT)/scripts/flat_timing.tcl

flat-timing-bad: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_SCRIPTS)
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	if $(FLAT_INPUTS) FLAT_LANE_SPEF=$(FLAT_BAD)/missing.spef $(FLAT_BAD_SESSION) > $(FLAT_BAD)/missing_spef.log 2>&1; then \
	  echo "flat_timing.tcl passed without the lane SPEF"; exit 1; \
	fi
	grep -q "input missing: $(FLAT_BAD)/missing.spef" $(FLAT_BAD)/missing_spef.log
	sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_MISSING /' $(FLAT_LANE_NETLIST) > $(FLAT_BAD)/broken_link.v
	! cmp -s $(FLAT_LANE_NETLIST) $(FLAT_BAD)/broken_link.v
	if $(FLAT_INPUTS) FLAT_LANE_NETLIST=$(FLAT_BAD)/broken_link.v $(FLAT_BAD_SESSION) > $(FLAT_BAD)/broken_link.log 2>&1; then \
	  echo "flat_timing.tcl passed a lane netlist that does not link"; exit 1; \
	fi
	grep -q "qrd_top does not link cleanly" $(FLAT_BAD)/broken_link.log
	awk '/^ qrd_lane u_lane0 / {lane = 1} lane && /\.scan_en\(/ {sub(/\.scan_en\([^)]*\)/, ".scan_en()"); lane = 0} {print}' \
	  $(FLAT_TOP_NETLIST) > $(FLAT_BAD)/open_input.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_BAD)/open_input.v
	if $(FLAT_INPUTS) FLAT_TOP_NETLIST=$(FLAT_BAD)/open_input.v $(FLAT_BAD_SESSION) > $(FLAT_BAD)/open_input.log 2>&1; then \
	  echo "flat_timing.tcl passed a top netlist that leaves a lane input open"; exit 1; \
	fi
	grep -q "u_lane0/scan_en is left open in the top netlist" $(FLAT_BAD)/open_input.log
	awk '/^\*D_NET/ && !cut {cut = 1; skip = 1} skip && /^\*END/ {skip = 0; next} !skip' $(FLAT_LANE_SPEF) \
	  > $(FLAT_BAD)/short.spef
	if $(FLAT_INPUTS) FLAT_LANE_SPEF=$(FLAT_BAD)/short.spef $(FLAT_BAD_SESSION) > $(FLAT_BAD)/short_spef.log 2>&1; then \
	  echo "flat_timing.tcl passed a lane SPEF that lacks a net"; exit 1; \
	fi
	grep -q "loaded nets have no parasitics" $(FLAT_BAD)/short_spef.log
	awk '/^\*RES/ {res = 1; print; next} /^\*/ {res = 0} res && NF == 4 {$$4 = $$4 * 20} {print}' $(FLAT_TOP_SPEF) \
	  > $(FLAT_BAD)/resistive.spef
	! cmp -s $(FLAT_TOP_SPEF) $(FLAT_BAD)/resistive.spef
	if $(FLAT_INPUTS) FLAT_TOP_SPEF=$(FLAT_BAD)/resistive.spef $(FLAT_BAD_SESSION) > $(FLAT_BAD)/resistive.log 2>&1; then \
	  echo "flat_timing.tcl passed lane inputs over the kit's slew limit"; exit 1; \
	fi
	grep -q "flat timing fails in mode func at SS: .*lane inputs over the kit's" $(FLAT_BAD)/resistive.log
	grep -q "FAIL .* lane inputs over the kit's" $(FLAT_BAD)/reports/summary.txt
	sed '/adc_data\$$lane\*/s/-min 200/-min [expr {$$lane == 0 ? -1000 : 200}]/' $(FLAT_ROOT)/constraints/qrd_top_func.sdc \
	  > $(FLAT_BAD)/early_bus.sdc
	! cmp -s $(FLAT_ROOT)/constraints/qrd_top_func.sdc $(FLAT_BAD)/early_bus.sdc
	if $(FLAT_INPUTS) FLAT_SDC=$(FLAT_BAD)/early_bus.sdc $(FLAT_BAD_SESSION) > $(FLAT_BAD)/early_bus.log 2>&1; then \
	  echo "flat_timing.tcl passed a converter bus that misses hold"; exit 1; \
	fi
	grep -q "flat timing fails in mode func at SS: .*adc_data0 hold slack" $(FLAT_BAD)/early_bus.log
	grep -q "FAIL adc_data0 hold" $(FLAT_BAD)/reports/summary.txt
	@echo "flat_timing.tcl rejected the missing SPEF, the broken link, the open lane input, the short SPEF, the resistive top SPEF and the early converter bus as expected"
