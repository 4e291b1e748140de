# Hand-off views of qrd_lane and qrd_top for chip integration, from the routed databases

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF_FLOW = $(HANDOFF_ROOT)/flow/handoff
HANDOFF_MODEL_TCL = $(HANDOFF_ROOT)/flow/common/timing_model.tcl
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# inputs
# The parasitics are sign-off's extraction, so a level is handed off after its sign-off run, and that run's record
# must name the same routed database.
HANDOFF_TOP_RESULTS ?= $(HANDOFF_ROOT)/build/top/results/asap7/qrd_top/eco
HANDOFF_LANE_RESULTS ?= $(HANDOFF_ROOT)/build/lane/results/asap7/qrd_lane/base
HANDOFF_LANE_VIEWS ?= $(HANDOFF_ROOT)/build/lane/views/base
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/qrd_top
HANDOFF_LANE_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/qrd_lane
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_TOP_SIGNOFF)/parasitics
HANDOFF_LANE_PARASITICS ?= $(HANDOFF_LANE_SIGNOFF)/parasitics
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/constraints
# The runs that built the databases (names from runs/runs.rst), which the views and the manifest carry.
HANDOFF_TOP_RUN ?=
HANDOFF_LANE_RUN ?=

# outputs
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_LEVELS = qrd_lane qrd_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

handoff_results_qrd_lane = $(HANDOFF_LANE_RESULTS)
handoff_results_qrd_top = $(HANDOFF_TOP_RESULTS)
handoff_signoff_qrd_lane = $(HANDOFF_LANE_SIGNOFF)
handoff_signoff_qrd_top = $(HANDOFF_TOP_SIGNOFF)
handoff_parasitics_qrd_lane = $(HANDOFF_LANE_PARASITICS)
handoff_parasitics_qrd_top = $(HANDOFF_TOP_PARASITICS)
handoff_run_qrd_lane = $(HANDOFF_LANE_RUN)
handoff_run_qrd_top = $(HANDOFF_TOP_RUN)
# The top is timed with the lane's hand-off model of the same corner, and its stream takes in the lane's stream
# that its own flow merged.
handoff_lane_lib_qrd_top = $(HANDOFF_DIR)/qrd_lane/qrd_lane_$(1).lib
handoff_lane_gds_qrd_top = $(HANDOFF_LANE_VIEWS)/6_final.gds
handoff_empty_qrd_top = fakeram_256x128 fakeram_256x64
handoff_blocks_qrd_top = qrd_lane:4 fakeram_256x128:4 fakeram_256x64:4

# timing models
# Both levels have a functional model, and the top also one for scan shift. The top's clock tree arcs are set from
# its flat latency with the lanes' netlists and parasitics, since write_timing_model leaves the lanes' trees out.
handoff_model_modes_qrd_lane = func
handoff_model_modes_qrd_top = func shift
# $(1) level, $(2) corner, $(3) mode
handoff_model = $(HANDOFF_DIR)/$(1)/$(1)_$(if $(filter shift,$(3)),shift_)$(2).lib
handoff_latency_qrd_top = $(HANDOFF_WORK)/latency/qrd_top_$(2)_$(1).tsv

HANDOFF_KIT_GDS = $(foreach vt,L R SL,$(HANDOFF_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HANDOFF_OPENROAD = PLATFORM_DIR=$(HANDOFF_PLATFORM) openroad -no_splash -threads 2 -exit
HANDOFF_STA = PLATFORM_DIR=$(HANDOFF_PLATFORM) sta -no_splash -threads 2 -exit
HANDOFF_DESIGN_TCL = $(addprefix $(HANDOFF_FLOW)/,design.tcl slacks.tcl) $(HANDOFF_MODEL_TCL)

# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so its date moves only then.
define handoff_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A tool session writes its log in the work folder. When it fails, its target is removed, so that the next run
# repeats it, and the log's end is shown.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	$(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }
endef

.PHONY: handoff handoff-views handoff-bad handoff-force

ifneq ($(filter handoff handoff-views handoff-bad,$(MAKECMDGOALS)),)
ifeq ($(and $(HANDOFF_TOP_RUN),$(HANDOFF_LANE_RUN)),)
$(error name the runs of the routed databases: make handoff HANDOFF_LANE_RUN=... HANDOFF_TOP_RUN=...)
endif
endif

# At most two tool sessions run at once, each on two threads.
handoff:
	$(MAKE) --no-print-directory -j 2 --output-sync=target handoff-views

handoff-views: $(HANDOFF_DIR)/manifest.txt

# Rules of one level
# $(1) level
define handoff_level

# origin of the parasitics
$(HANDOFF_STAMPS)/$(1)_origin.sha256: handoff-force
	$$(call handoff_stamp,$(handoff_results_$(1))/6_final.odb $(handoff_signoff_$(1))/report.json \
	  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_parasitics_$(1))/$(corner).spef),$(handoff_run_$(1)))

$(HANDOFF_WORK)/$(1)_verdict.txt: $(HANDOFF_STAMPS)/$(1)_origin.sha256
	python3 $(HANDOFF_FLOW)/origin.py $(handoff_signoff_$(1))/report.json $(handoff_results_$(1))/6_final.odb > $$@.new
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)_verdict.txt
	@mkdir -p $$(dir $$@)
	cp $(handoff_parasitics_$(1))/$$*.spef $$@

# abstract, netlists and port wrapper
$(HANDOFF_STAMPS)/$(1)_abstract.sha256: handoff-force
	$$(call handoff_stamp,$(handoff_results_$(1))/6_final.odb $(HANDOFF_FLOW)/abstract.tcl,$(handoff_run_$(1)))

$(HANDOFF_WORK)/$(1)_abstract.done: $(HANDOFF_STAMPS)/$(1)_abstract.sha256
	@mkdir -p $(HANDOFF_DIR)/$(1)
	$$(call handoff_session,HANDOFF_LEVEL=$(1) HANDOFF_DB=$(handoff_results_$(1))/6_final.odb \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(1)_wrapper.v HANDOFF_RUN=$(handoff_run_$(1)) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/abstract.tcl,$(1)_abstract)
	touch $$@

# layout
$(HANDOFF_STAMPS)/$(1)_gds.sha256: handoff-force
	$$(call handoff_stamp,$(handoff_results_$(1))/6_final.gds $(handoff_lane_gds_$(1)) $(HANDOFF_KIT_GDS) \
	  $(HANDOFF_FLOW)/gds.py)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_STAMPS)/$(1)_gds.sha256
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,klayout -zz -r $(HANDOFF_FLOW)/gds.py -rd level=$(1) \
	  -rd source=$(handoff_results_$(1))/6_final.gds -rd out=$$@ -rd lane=$(handoff_lane_gds_$(1)) \
	  -rd kit="$(HANDOFF_KIT_GDS)",$(1)_gds)

# read-back of the abstract and the layout
$(HANDOFF_WORK)/$(1)_lef.pass: $(HANDOFF_WORK)/$(1)_abstract.done $(HANDOFF_FLOW)/lef_check.tcl
	$$(call handoff_session,HANDOFF_LEVEL=$(1) HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	  HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(1)_wrapper.v HANDOFF_SUPPLIES=$(HANDOFF_WORK)/$(1)_supplies.txt \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/lef_check.tcl,$(1)_lef_check)
	grep -E '^(abstract|READBACK)' $(HANDOFF_WORK)/logs/$(1)_lef_check.log > $$@

$(HANDOFF_WORK)/$(1)_gds.pass: $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_WORK)/$(1)_abstract.done \
  $(HANDOFF_FLOW)/gds_check.py
	$$(call handoff_session,klayout -zz -r $(HANDOFF_FLOW)/gds_check.py -rd level=$(1) -rd gds=$(HANDOFF_DIR)/$(1)/$(1).gds \
	  -rd lef=$(HANDOFF_DIR)/$(1)/$(1).lef -rd empty="$(handoff_empty_$(1))" -rd blocks="$(handoff_blocks_$(1))",$(1)_gds_check)
	grep -v '^FAIL' $(HANDOFF_WORK)/logs/$(1)_gds_check.log > $$@

endef

# Rules of one level and corner
# $(1) level, $(2) corner
define handoff_corner

# constraints of both modes, with the project's slacks to compare on read-back
$(HANDOFF_STAMPS)/$(1)_$(2)_sdc.sha256: $(HANDOFF_WORK)/$(1)_verdict.txt $(call handoff_lane_lib_$(1),$(2)) handoff-force
	$$(call handoff_stamp,$(handoff_results_$(1))/6_final.odb $(handoff_parasitics_$(1))/$(2).spef \
	  $(call handoff_lane_lib_$(1),$(2)) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(1)_$(mode).sdc) \
	  $(HANDOFF_DESIGN_TCL) $(HANDOFF_FLOW)/constraints.tcl,$(handoff_run_$(1)))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(2).sdc): $(HANDOFF_DIR)/$(1)/$(1)_%_$(2).sdc: \
  $(HANDOFF_STAMPS)/$(1)_$(2)_sdc.sha256
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/slacks
	$$(call handoff_session,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$$* \
	  HANDOFF_DB=$(handoff_results_$(1))/6_final.odb HANDOFF_SPEF=$(handoff_parasitics_$(1))/$(2).spef \
	  HANDOFF_LANE_LIB=$(call handoff_lane_lib_$(1),$(2)) HANDOFF_SOURCE_SDC=$(HANDOFF_CONSTRAINTS)/$(1)_$$*.sdc \
	  HANDOFF_OUT=$$@ HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks/$(1)_$$*_$(2).tsv HANDOFF_RUN=$(handoff_run_$(1)) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/constraints.tcl,$(1)_$$*_$(2)_sdc)

# read-back of the netlist, SPEF and each mode's constraints
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)_$(mode)_$(2)_sdc.pass): $(HANDOFF_WORK)/$(1)_%_$(2)_sdc.pass: \
  $(HANDOFF_DIR)/$(1)/$(1)_%_$(2).sdc $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(HANDOFF_WORK)/$(1)_abstract.done \
  $(call handoff_lane_lib_$(1),$(2)) $(HANDOFF_FLOW)/readback.tcl
	$$(call handoff_session,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_CHECK=design \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
	  HANDOFF_LANE_LIB=$(call handoff_lane_lib_$(1),$(2)) HANDOFF_SDC=$$< \
	  HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks/$(1)_$$*_$(2).tsv $(HANDOFF_STA) $(HANDOFF_FLOW)/readback.tcl,$(1)_$$*_$(2)_sdc_check)
	grep -E '^(design|READBACK)' $(HANDOFF_WORK)/logs/$(1)_$$*_$(2)_sdc_check.log | sed 's/^READBACK PASS .*/& $$*/' > $$@

endef

# Rules of one timing model
# $(1) level, $(2) corner, $(3) mode
define handoff_model_rules

$(call handoff_model,$(1),$(2),$(3)): $(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(2).sdc $(call handoff_latency_$(1),$(2),$(3)) \
  $(HANDOFF_FLOW)/model.tcl $(HANDOFF_MODEL_TCL)
	$$(call handoff_session,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
	  HANDOFF_DB=$(handoff_results_$(1))/6_final.odb HANDOFF_SPEF=$(handoff_parasitics_$(1))/$(2).spef \
	  HANDOFF_LANE_LIB=$(call handoff_lane_lib_$(1),$(2)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(1)_model_$(3)_$(2).sdc \
	  $(if $(handoff_latency_$(1)),HANDOFF_LATENCY=$(call handoff_latency_$(1),$(2),$(3)) \
	    HANDOFF_NATIVE=$(HANDOFF_WORK)/$(1)_$(3)_$(2)_native.lib) \
	  HANDOFF_RUN=$(handoff_run_$(1)) $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/model.tcl,$(1)_$(3)_$(2)_lib)

# read-back of the model against the level's ports, the abstract's supplies, the mode's clocks and the flat latency
$(HANDOFF_WORK)/$(1)_$(3)_$(2)_lib.pass: $(call handoff_model,$(1),$(2),$(3)) $(HANDOFF_WORK)/$(1)_lef.pass \
  $(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(2).sdc $(call handoff_latency_$(1),$(2),$(3)) $(HANDOFF_FLOW)/readback.tcl
	$$(call handoff_session,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_CHECK=model HANDOFF_LIB=$$< \
	  HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(1)_wrapper.v HANDOFF_SUPPLIES=$(HANDOFF_WORK)/$(1)_supplies.txt \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(3)_$(2).sdc \
	  $(if $(handoff_latency_$(1)),HANDOFF_LATENCY=$(call handoff_latency_$(1),$(2),$(3))) \
	  $(HANDOFF_STA) $(HANDOFF_FLOW)/readback.tcl,$(1)_$(3)_$(2)_lib_check)
	grep -E '^(model|READBACK)' $(HANDOFF_WORK)/logs/$(1)_$(3)_$(2)_lib_check.log | sed 's/^READBACK PASS .*/& $(3)/' > $$@

endef

# Flat clock latency of the top at one corner and mode, under the constraints of its model
# $(1) corner, $(2) mode
define handoff_latency_rules

$(call handoff_latency_qrd_top,$(1),$(2)): $(HANDOFF_DIR)/qrd_top/qrd_top_$(2)_$(1).sdc \
  $(HANDOFF_DIR)/qrd_top/qrd_top_$(1).spef $(HANDOFF_DIR)/qrd_lane/qrd_lane_$(1).spef \
  $(HANDOFF_WORK)/qrd_top_abstract.done $(HANDOFF_WORK)/qrd_lane_abstract.done $(HANDOFF_FLOW)/latency.tcl \
  $(HANDOFF_ROOT)/scripts/flat_design.tcl $(HANDOFF_MODEL_TCL)
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=$$< HANDOFF_LATENCY=$$@ \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/latency/qrd_top_model_$(2)_$(1).sdc \
	  FLAT_TOP_NETLIST=$(HANDOFF_DIR)/qrd_top/qrd_top.v FLAT_TOP_SPEF=$(HANDOFF_DIR)/qrd_top/qrd_top_$(1).spef \
	  FLAT_LANE_NETLIST=$(HANDOFF_DIR)/qrd_lane/qrd_lane.v FLAT_LANE_SPEF=$(HANDOFF_DIR)/qrd_lane/qrd_lane_$(1).spef \
	  FLAT_REPORTS=$(HANDOFF_WORK)/latency/$(2)_$(1) $(HANDOFF_STA) $(HANDOFF_FLOW)/latency.tcl,qrd_top_$(2)_$(1)_latency)

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(handoff_model_modes_$(level)),\
  $(eval $(call handoff_model_rules,$(level),$(corner),$(mode))))))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(handoff_model_modes_qrd_top),\
  $(eval $(call handoff_latency_rules,$(corner),$(mode)))))

# The top's database was placed against the lane's views, so its abstract and stream must be the lane's own.
$(HANDOFF_STAMPS)/lane_views.sha256: handoff-force
	$(call handoff_stamp,$(HANDOFF_LANE_VIEWS)/qrd_lane.lef $(HANDOFF_LANE_VIEWS)/6_final.gds \
	  $(HANDOFF_LANE_RESULTS)/6_final.gds)

$(HANDOFF_WORK)/lane_views.pass: $(HANDOFF_STAMPS)/lane_views.sha256 $(HANDOFF_WORK)/qrd_lane_abstract.done
	tail -n +2 $(HANDOFF_DIR)/qrd_lane/qrd_lane.lef | cmp - $(HANDOFF_LANE_VIEWS)/qrd_lane.lef
	cmp $(HANDOFF_LANE_VIEWS)/6_final.gds $(HANDOFF_LANE_RESULTS)/6_final.gds
	echo "lane views: $(HANDOFF_LANE_VIEWS) hold the lane's abstract and stream" > $@

# manifest
HANDOFF_PASSES = $(HANDOFF_WORK)/lane_views.pass \
  $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_WORK)/$(level)_,lef.pass gds.pass) \
    $(foreach corner,$(HANDOFF_CORNERS),\
      $(foreach mode,$(handoff_model_modes_$(level)),$(HANDOFF_WORK)/$(level)_$(mode)_$(corner)_lib.pass) \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode)_$(corner)_sdc.pass)))

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_PASSES) $(HANDOFF_FLOW)/manifest.py handoff-force
	git -C $(HANDOFF_ROOT) rev-parse HEAD > $(HANDOFF_WORK)/commit.txt
	git -C $(HANDOFF_ROOT) status --porcelain > $(HANDOFF_WORK)/git_status.txt
	cat $(HANDOFF_PASSES) > $(HANDOFF_WORK)/readback.txt
	python3 $(HANDOFF_FLOW)/manifest.py $(HANDOFF_DIR) $(HANDOFF_WORK) $$(cat $(HANDOFF_WORK)/commit.txt) \
	  $(HANDOFF_CONSTRAINTS) qrd_lane=$(HANDOFF_LANE_RUN) qrd_top=$(HANDOFF_TOP_RUN)

# broken views
# The read-back must fail on a lane model with one pin renamed, on functional constraints that name a port the lane
# does not have, and on a lane abstract with one pin renamed, in OpenROAD and against the lane's layout, each with
# the message of the unmatched object. The parasitics must be refused with the record of another level's run. The
# model read-back must also refuse a lane model whose VDD is a plain pin, as write_timing_model writes it, the top's
# functional model given as its shift model, and the top's model with write_timing_model's own clock tree arcs,
# which leave the lanes' trees out.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_LANE_MODEL = HANDOFF_LEVEL=qrd_lane HANDOFF_CORNER=SS HANDOFF_CHECK=model \
  HANDOFF_WRAPPER=$(HANDOFF_WORK)/qrd_lane_wrapper.v HANDOFF_SUPPLIES=$(HANDOFF_WORK)/qrd_lane_supplies.txt \
  HANDOFF_SDC=$(HANDOFF_DIR)/qrd_lane/qrd_lane_func_SS.sdc
HANDOFF_BAD_TOP_MODEL = HANDOFF_LEVEL=qrd_top HANDOFF_CORNER=SS HANDOFF_CHECK=model \
  HANDOFF_WRAPPER=$(HANDOFF_WORK)/qrd_top_wrapper.v HANDOFF_SUPPLIES=$(HANDOFF_WORK)/qrd_top_supplies.txt

handoff-bad: $(HANDOFF_DIR)/qrd_lane/qrd_lane_SS.lib $(HANDOFF_DIR)/qrd_lane/qrd_lane_func_SS.sdc \
  $(HANDOFF_DIR)/qrd_lane/qrd_lane_SS.spef $(HANDOFF_DIR)/qrd_lane/qrd_lane.gds $(HANDOFF_WORK)/qrd_lane_abstract.done \
  $(HANDOFF_WORK)/qrd_lane_lef.pass $(HANDOFF_WORK)/qrd_top_lef.pass $(call handoff_model,qrd_top,SS,func) \
  $(HANDOFF_DIR)/qrd_top/qrd_top_func_SS.sdc $(HANDOFF_DIR)/qrd_top/qrd_top_shift_SS.sdc \
  $(call handoff_latency_qrd_top,SS,func)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	sed '0,/pin("ctl_arm")/s//pin("ctl_armed")/' $(HANDOFF_DIR)/qrd_lane/qrd_lane_SS.lib > $(HANDOFF_BAD)/renamed_pin.lib
	! cmp -s $(HANDOFF_DIR)/qrd_lane/qrd_lane_SS.lib $(HANDOFF_BAD)/renamed_pin.lib
	if $(HANDOFF_BAD_LANE_MODEL) HANDOFF_LIB=$(HANDOFF_BAD)/renamed_pin.lib $(HANDOFF_STA) $(HANDOFF_FLOW)/readback.tcl \
	  > $(HANDOFF_BAD)/renamed_pin.log 2>&1; then \
	  echo "readback.tcl passed a lane model with a renamed pin"; exit 1; \
	fi
	grep -q 'instance u_qrd_lane port ctl_arm not found' $(HANDOFF_BAD)/renamed_pin.log
	grep '^FAIL' $(HANDOFF_BAD)/renamed_pin.log
	sed '0,/\[get_ports {ctl_arm}\]/s//[get_ports {ctl_armed}]/' $(HANDOFF_DIR)/qrd_lane/qrd_lane_func_SS.sdc \
	  > $(HANDOFF_BAD)/missing_port.sdc
	! cmp -s $(HANDOFF_DIR)/qrd_lane/qrd_lane_func_SS.sdc $(HANDOFF_BAD)/missing_port.sdc
	if HANDOFF_LEVEL=qrd_lane HANDOFF_CORNER=SS HANDOFF_CHECK=design \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/qrd_lane/qrd_lane.v HANDOFF_SPEF=$(HANDOFF_DIR)/qrd_lane/qrd_lane_SS.spef \
	  HANDOFF_SDC=$(HANDOFF_BAD)/missing_port.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks/qrd_lane_func_SS.tsv \
	  $(HANDOFF_STA) $(HANDOFF_FLOW)/readback.tcl > $(HANDOFF_BAD)/missing_port.log 2>&1; then \
	  echo "readback.tcl passed constraints that name a missing port"; exit 1; \
	fi
	grep -q "port 'ctl_armed' not found" $(HANDOFF_BAD)/missing_port.log
	grep '^FAIL' $(HANDOFF_BAD)/missing_port.log
	sed 's/^  PIN ctl_arm$$/  PIN ctl_armed/; s/^  END ctl_arm$$/  END ctl_armed/' $(HANDOFF_DIR)/qrd_lane/qrd_lane.lef \
	  > $(HANDOFF_BAD)/renamed_pin.lef
	! cmp -s $(HANDOFF_DIR)/qrd_lane/qrd_lane.lef $(HANDOFF_BAD)/renamed_pin.lef
	if HANDOFF_LEVEL=qrd_lane HANDOFF_LEF=$(HANDOFF_BAD)/renamed_pin.lef HANDOFF_WRAPPER=$(HANDOFF_WORK)/qrd_lane_wrapper.v \
	  HANDOFF_SUPPLIES=$(HANDOFF_BAD)/renamed_pin_supplies.txt $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/lef_check.tcl \
	  > $(HANDOFF_BAD)/renamed_lef_pin.log 2>&1; then \
	  echo "lef_check.tcl passed a lane abstract with a renamed pin"; exit 1; \
	fi
	grep -q 'instance u_qrd_lane port ctl_arm not found' $(HANDOFF_BAD)/renamed_lef_pin.log
	grep '^FAIL' $(HANDOFF_BAD)/renamed_lef_pin.log
	if klayout -zz -r $(HANDOFF_FLOW)/gds_check.py -rd level=qrd_lane -rd gds=$(HANDOFF_DIR)/qrd_lane/qrd_lane.gds \
	  -rd lef=$(HANDOFF_BAD)/renamed_pin.lef -rd empty= -rd blocks= > $(HANDOFF_BAD)/renamed_label.log 2>&1; then \
	  echo "gds_check.py passed a lane layout against an abstract with a renamed pin"; exit 1; \
	fi
	grep -q 'pin ctl_armed of the abstract has no label' $(HANDOFF_BAD)/renamed_label.log
	grep '^FAIL' $(HANDOFF_BAD)/renamed_label.log
	if python3 $(HANDOFF_FLOW)/origin.py $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_LANE_RESULTS)/6_final.odb \
	  > $(HANDOFF_BAD)/other_run.log 2>&1; then \
	  echo "origin.py took the top's sign-off run for the lane's database"; exit 1; \
	fi
	grep -q 'does not name' $(HANDOFF_BAD)/other_run.log
	cat $(HANDOFF_BAD)/other_run.log
	sed '/pg_pin("VDD")/,/}/{s/pg_pin/pin/;s/voltage_name : VDD;/direction : input;/;s/pg_type : .*;/capacitance : 0.0000;/}' \
	  $(HANDOFF_DIR)/qrd_lane/qrd_lane_SS.lib > $(HANDOFF_BAD)/plain_supply.lib
	! cmp -s $(HANDOFF_DIR)/qrd_lane/qrd_lane_SS.lib $(HANDOFF_BAD)/plain_supply.lib
	if $(HANDOFF_BAD_LANE_MODEL) HANDOFF_LIB=$(HANDOFF_BAD)/plain_supply.lib $(HANDOFF_STA) $(HANDOFF_FLOW)/readback.tcl \
	  > $(HANDOFF_BAD)/plain_supply.log 2>&1; then \
	  echo "readback.tcl passed a lane model whose VDD is a plain pin"; exit 1; \
	fi
	grep -q 'supply VDD is a power pin of the abstract but no power or ground pin' $(HANDOFF_BAD)/plain_supply.log
	grep -m 3 '^FAIL' $(HANDOFF_BAD)/plain_supply.log
	if $(HANDOFF_BAD_TOP_MODEL) HANDOFF_LIB=$(call handoff_model,qrd_top,SS,func) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/qrd_top/qrd_top_shift_SS.sdc $(HANDOFF_STA) $(HANDOFF_FLOW)/readback.tcl \
	  > $(HANDOFF_BAD)/functional_as_shift.log 2>&1; then \
	  echo "readback.tcl passed the top's functional model as its shift model"; exit 1; \
	fi
	grep -q "the model's arcs start from .*core_clk, the clocks of qrd_top_shift_SS.sdc from scan_clk" \
	  $(HANDOFF_BAD)/functional_as_shift.log
	grep '^FAIL' $(HANDOFF_BAD)/functional_as_shift.log
	if $(HANDOFF_BAD_TOP_MODEL) HANDOFF_LIB=$(HANDOFF_WORK)/qrd_top_func_SS_native.lib \
	  HANDOFF_SDC=$(HANDOFF_DIR)/qrd_top/qrd_top_func_SS.sdc HANDOFF_LATENCY=$(call handoff_latency_qrd_top,SS,func) \
	  $(HANDOFF_STA) $(HANDOFF_FLOW)/readback.tcl > $(HANDOFF_BAD)/lane_trees_left_out.log 2>&1; then \
	  echo "readback.tcl passed the top's model with write_timing_model's own clock tree arcs"; exit 1; \
	fi
	grep -q 'adc_clk0 .* latency .* ps in the model, .* ps in flat timing' $(HANDOFF_BAD)/lane_trees_left_out.log
	grep '^FAIL' $(HANDOFF_BAD)/lane_trees_left_out.log
	@echo "the read-back rejected each broken view and origin.py the other level's run, as expected"
