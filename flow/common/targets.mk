# Area, cell-mix and IR-split targets of both levels, from the last layout and sign-off runs

TARGETS = build/targets
TARGETS_CHECK = $(OPENROAD_PYTHON) scripts/check_targets.py
TARGETS_LANE_FLOORPLAN ?= $(LANE_RESULTS)/2_floorplan.odb
TARGETS_LANE_FINAL ?= $(LANE_RESULTS)/6_final.odb
TARGETS_LANE_SIGNOFF ?= build/signoff/qrd_lane
TARGETS_TOP_FLOORPLAN ?= $(TOP_RESULTS)/2_floorplan.odb
TARGETS_TOP_FINAL ?= $(TOP_FINAL_RESULTS)/6_final.odb
TARGETS_TOP_SIGNOFF ?= build/signoff/qrd_top

.PHONY: targets-lane targets-top targets-bad

# Neither target builds anything, so a missing database or report fails the check.
targets-lane:
	@mkdir -p $(TARGETS)
	$(TARGETS_CHECK) --level lane --floorplan $(TARGETS_LANE_FLOORPLAN) --final $(TARGETS_LANE_FINAL) \
	  --report $(TARGETS_LANE_SIGNOFF) --csv $(TARGETS)/qrd_lane.csv | tee $(TARGETS)/qrd_lane.log

targets-top:
	@mkdir -p $(TARGETS)
	$(TARGETS_CHECK) --level top --floorplan $(TARGETS_TOP_FLOORPLAN) --final $(TARGETS_TOP_FINAL) \
	  --report $(TARGETS_TOP_SIGNOFF) --lane-report $(TARGETS_LANE_SIGNOFF) --csv $(TARGETS)/qrd_top.csv \
	  | tee $(TARGETS)/qrd_top.log

# bad inputs
# The lane's copy gains 20,000 hold buffers and 50,000 SLVT inverters, unplaced, its die grows 0.54 um east past
# the frozen outline, and it also serves as its own floorplan. The top's copy has its east lane moved 1 um further
# east, and the lane's report claims all 3 % of the drop. Each failure must come from a measured value, not from an
# input that could not be read.
TARGETS_BAD = $(TARGETS)/bad
TARGETS_SLVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TARGETS_BAD_LANE_FAILURES = "lane outline" "start utilization" "spare cells" "slvt share" "hold buffers" \
  "report matches database"
TARGETS_BAD_TOP_FAILURES = "lane channels" "ir sum" "report matches database"

define TARGETS_BAD_LANE_TCL
read_db $(TARGETS_LANE_FINAL)
read_lef -library $(TARGETS_SLVT_LEF)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
for {set index 0} {$$index < 20000} {incr index} { odb::dbInst_create $$block $$buffer hold_extra_$$index }
for {set index 0} {$$index < 50000} {incr index} { odb::dbInst_create $$block $$inverter slvt_extra_$$index }
set die [$$block getDieArea]
$$die set_xhi [expr {[$$die xMax] + round(0.54 * [$$block getDbUnitsPerMicron])}]
$$block setDieArea $$die
write_db $(TARGETS_BAD)/lane.odb
endef

define TARGETS_BAD_TOP_TCL
read_db $(TARGETS_TOP_FINAL)
set block [ord::get_db_block]
set lane [$$block findInst u_lane3]
lassign [$$lane getLocation] x y
$$lane setPlacementStatus PLACED
$$lane setLocation [expr {$$x + [$$block getDbUnitsPerMicron]}] $$y
write_db $(TARGETS_BAD)/top.odb
endef
export TARGETS_BAD_LANE_TCL TARGETS_BAD_TOP_TCL

targets-bad:
	rm -rf $(TARGETS_BAD)
	mkdir -p $(TARGETS_BAD)/lane_signoff
	echo "$$TARGETS_BAD_LANE_TCL" | openroad -no_splash -exit > $(TARGETS_BAD)/lane_edit.log 2>&1
	echo "$$TARGETS_BAD_TOP_TCL" | openroad -no_splash -exit > $(TARGETS_BAD)/top_edit.log 2>&1
	! grep -h "ERROR" $(TARGETS_BAD)/lane_edit.log $(TARGETS_BAD)/top_edit.log
	python3 -c 'import json, sys; report = json.load(sys.stdin); report["figures"]["ir_drop_pct"] = 3.0; \
	  json.dump(report, sys.stdout)' < $(TARGETS_LANE_SIGNOFF)/report.json > $(TARGETS_BAD)/lane_signoff/report.json
	if $(TARGETS_CHECK) --level lane --floorplan $(TARGETS_BAD)/lane.odb --final $(TARGETS_BAD)/lane.odb \
	  --report $(TARGETS_LANE_SIGNOFF) > $(TARGETS_BAD)/lane.log 2>&1; then \
	  echo "check_targets.py passed a lane with too many hold buffers and SLVT cells"; exit 1; \
	fi
	if $(TARGETS_CHECK) --level top --floorplan $(TARGETS_TOP_FLOORPLAN) --final $(TARGETS_BAD)/top.odb \
	  --report $(TARGETS_TOP_SIGNOFF) --lane-report $(TARGETS_BAD)/lane_signoff > $(TARGETS_BAD)/top.log 2>&1; then \
	  echo "check_targets.py passed a top with a wide channel and too much drop"; exit 1; \
	fi
	for failure in $(TARGETS_BAD_LANE_FAILURES); do \
	  grep -q "^FAIL $$failure: " $(TARGETS_BAD)/lane.log && ! grep -q "^FAIL $$failure: cannot" $(TARGETS_BAD)/lane.log \
	    || { echo "not reported: lane $$failure"; exit 1; }; \
	done
	for failure in $(TARGETS_BAD_TOP_FAILURES); do \
	  grep -q "^FAIL $$failure: " $(TARGETS_BAD)/top.log && ! grep -q "^FAIL $$failure: cannot" $(TARGETS_BAD)/top.log \
	    || { echo "not reported: top $$failure"; exit 1; }; \
	done
	grep "^FAIL" $(TARGETS_BAD)/lane.log $(TARGETS_BAD)/top.log
	@echo "check_targets.py rejected the bad lane and top as expected"
