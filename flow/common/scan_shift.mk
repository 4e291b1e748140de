# scan shift simulation through every chain
# The lane runs alone and inside the flat top. The bad copy of the lane has one scan input tied to its own scan
# enable, and the run must fail on that chain alone.

SCAN_SHIFT = build/scan_shift
SCAN_SHIFT_RUN = python3 scripts/scan_shift.py --threads 2
SCAN_SHIFT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_SHIFT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
SCAN_SHIFT_LANE_REPORT ?= $(LANE_WORK)/reports/asap7/qrd_lane/$(LANE_VARIANT)/3_scan_chains.txt
SCAN_SHIFT_TOP_REPORT ?= $(TOP_WORK)/reports/asap7/qrd_top/base/3_scan_chains.txt
SCAN_SHIFT_MACROS = $(addprefix --model ,$(wildcard rtl/sim/fakeram_*.sv))
SCAN_SHIFT_BAD_CHAIN = 2
SCAN_SHIFT_BAD_POSITION = 500

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad

scan-shift-lane:
	@mkdir -p $(SCAN_SHIFT)
	$(SCAN_SHIFT_RUN) --level lane --netlist $(SCAN_SHIFT_LANE_NETLIST) \
	  --chain-report qrd_lane=$(SCAN_SHIFT_LANE_REPORT) --work $(SCAN_SHIFT)/lane | tee $(SCAN_SHIFT)/lane.log

scan-shift-top:
	@mkdir -p $(SCAN_SHIFT)
	$(SCAN_SHIFT_RUN) --level top --netlist $(SCAN_SHIFT_TOP_NETLIST) --link $(SCAN_SHIFT_LANE_NETLIST) \
	  $(SCAN_SHIFT_MACROS) --chain-report qrd_top=$(SCAN_SHIFT_TOP_REPORT) \
	  --chain-report qrd_lane=$(SCAN_SHIFT_LANE_REPORT) --work $(SCAN_SHIFT)/top | tee $(SCAN_SHIFT)/top.log

# The flop is taken from the lane's chain report by chain and position. The bad run reads no report, so that the
# trace and the simulation must find the cut by themselves.
scan-shift-bad:
	rm -rf $(SCAN_SHIFT)/bad
	mkdir -p $(SCAN_SHIFT)/bad
	flop=$$(awk -v chain="$(SCAN_SHIFT_BAD_CHAIN):" -v position=$(SCAN_SHIFT_BAD_POSITION) \
	  '$$1 == "chain" {inside = ($$2 == chain)} inside && $$1 == position {print $$2; exit}' \
	  $(SCAN_SHIFT_LANE_REPORT) | tr -d '\\'); \
	[ -n "$$flop" ] || { echo "no flop at position $(SCAN_SHIFT_BAD_POSITION) of chain $(SCAN_SHIFT_BAD_CHAIN)"; exit 1; }; \
	echo "scan input of $$flop tied to its scan enable"; \
	awk -v flop="$$flop" ' \
	  !inside && $$1 ~ /^SDF/ && $$2 == "\\" flop {inside = 1; text = ""} \
	  !inside {print; next} \
	  {text = text $$0 "\n"} \
	  /;[ \t]*$$/ { \
	    match(text, /\.SE\([^)]*\)/); enable = substr(text, RSTART + 4, RLENGTH - 5); \
	    match(text, /\.SI\([^)]*\)/); \
	    printf "%s.SI(%s)%s", substr(text, 1, RSTART - 1), enable, substr(text, RSTART + RLENGTH); \
	    inside = 0}' \
	  $(SCAN_SHIFT_LANE_NETLIST) > $(SCAN_SHIFT)/bad/qrd_lane.v
	if cmp -s $(SCAN_SHIFT_LANE_NETLIST) $(SCAN_SHIFT)/bad/qrd_lane.v; then echo "scan input not rewired"; exit 1; fi
	if $(SCAN_SHIFT_RUN) --level lane --netlist $(SCAN_SHIFT)/bad/qrd_lane.v --work $(SCAN_SHIFT)/bad/run \
	  > $(SCAN_SHIFT)/bad.log; then \
	  cat $(SCAN_SHIFT)/bad.log; echo "scan_shift.py passed a lane with a broken chain"; exit 1; \
	fi
	cat $(SCAN_SHIFT)/bad.log
	grep -q "^FAIL chain $(SCAN_SHIFT_BAD_CHAIN) .*trace broken.*pattern not returned" $(SCAN_SHIFT)/bad.log
	[ $$(grep -c "^PASS chain" $(SCAN_SHIFT)/bad.log) -eq 4 ]
	@echo "scan_shift.py failed chain $(SCAN_SHIFT_BAD_CHAIN) of the broken lane as expected"
