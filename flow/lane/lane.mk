# qrd_lane flow stages, each rerun only when the content of its inputs changes

LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
LANE_WORK ?= $(LANE_ROOT)/build/lane
LANE_VARIANT ?= base
LANE_RESULTS = $(LANE_WORK)/results/asap7/qrd_lane/$(LANE_VARIANT)
LANE_STAMPS = $(LANE_WORK)/stamps/$(LANE_VARIANT)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no scan twin.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow stages named on one command line run in order, so the flow is called with -j1 even under make -j.
LANE_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_FLOW)/config.mk \
  WORK_HOME=$(LANE_WORK) FLOW_VARIANT=$(LANE_VARIANT) NUM_CORES=4 DONT_USE_CELLS='$(LANE_DONT_USE)'

# The stages from the clock tree on read layout.mk, which includes config.mk.
LANE_LAYOUT_ORFS = $(LANE_ORFS) DESIGN_CONFIG=$(LANE_FLOW)/layout.mk

# stage inputs
# The stamps up to placement hold the don't-use list in place of this file, so that adding later stages here
# leaves the placed database as it is.
LANE_SETTINGS = $(addprefix $(LANE_FLOW)/,config.mk sources.mk)
LANE_STAMP_CELLS = dont_use $(LANE_DONT_USE)
include $(LANE_FLOW)/sources.mk
LANE_RTL = $(foreach module,$(LANE_MODULES),$(LANE_ROOT)/rtl/$(module).sv)
LANE_SYNTH_INPUTS = $(LANE_SETTINGS) $(LANE_ROOT)/constraints/qrd_lane_func.sdc $(LANE_RTL)
LANE_FLOORPLAN_INPUTS = $(LANE_SETTINGS) $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.sdc \
  $(addprefix $(LANE_FLOW)/,die_area.tcl pins.tcl scan_insert.tcl pdn.tcl) $(LANE_ROOT)/flow/common/spare_cells.tcl
LANE_PLACE_INPUTS = $(LANE_SETTINGS) $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
  $(addprefix $(LANE_FLOW)/,scan_enable.tcl place_repair.tcl placed_timing.tcl) \
  $(addprefix $(LANE_ROOT)/flow/common/,scan_port_buffers.tcl scan_stitch.tcl placed_report.tcl slack_report.tcl)
# layout_report.tcl only writes a record, so it is left out of the inputs.
LANE_LAYOUT_SETTINGS = $(LANE_SETTINGS) $(LANE_FLOW)/layout.mk
LANE_CTS_INPUTS = $(LANE_LAYOUT_SETTINGS) $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc \
  $(LANE_ROOT)/constraints/qrd_lane_func.sdc $(addprefix $(LANE_FLOW)/,pre_cts.tcl post_cts.tcl)
LANE_GRT_INPUTS = $(LANE_LAYOUT_SETTINGS) $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc
LANE_ROUTE_INPUTS = $(LANE_LAYOUT_SETTINGS) $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc
LANE_FINISH_INPUTS = $(LANE_LAYOUT_SETTINGS) $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc \
  $(LANE_ROOT)/constraints/qrd_lane_func.sdc $(LANE_FLOW)/final_timing.tcl

# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so its date moves only then.
define lane_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-gds lane-final lane-clean lane-force

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-gds: $(LANE_RESULTS)/6_final.gds

$(LANE_STAMPS)/synth.sha256: lane-force
	$(call lane_stamp,$(LANE_SYNTH_INPUTS),$(LANE_STAMP_CELLS))

$(LANE_STAMPS)/floorplan.sha256: $(LANE_RESULTS)/1_synth.odb lane-force
	$(call lane_stamp,$(LANE_FLOORPLAN_INPUTS),$(LANE_STAMP_CELLS))

$(LANE_STAMPS)/place.sha256: $(LANE_RESULTS)/2_floorplan.odb lane-force
	$(call lane_stamp,$(LANE_PLACE_INPUTS),$(LANE_STAMP_CELLS))

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha256
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha256
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sha256
	$(LANE_ORFS) do-place

# clock tree, timing repair and detailed placement
$(LANE_STAMPS)/cts.sha256: $(LANE_RESULTS)/3_place.odb lane-force
	$(call lane_stamp,$(LANE_CTS_INPUTS))

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sha256
	$(LANE_LAYOUT_ORFS) do-cts

# global route
# The router stops with an error while any overflow is left, so detailed routing starts only from a clean result.
$(LANE_STAMPS)/grt.sha256: $(LANE_RESULTS)/4_cts.odb lane-force
	$(call lane_stamp,$(LANE_GRT_INPUTS))

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/grt.sha256
	$(LANE_LAYOUT_ORFS) do-5_1_grt

# detailed route and fill cells
$(LANE_STAMPS)/route.sha256: $(LANE_RESULTS)/5_1_grt.odb lane-force
	$(call lane_stamp,$(LANE_ROUTE_INPUTS))

$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route.sha256
	$(LANE_LAYOUT_ORFS) NUM_CORES=8 do-5_2_route
	$(LANE_LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# metal fill, final report, database and GDS
$(LANE_STAMPS)/finish.sha256: $(LANE_RESULTS)/5_route.odb lane-force
	$(call lane_stamp,$(LANE_FINISH_INPUTS))

$(LANE_RESULTS)/6_final.gds: $(LANE_STAMPS)/finish.sha256
	$(LANE_LAYOUT_ORFS) do-finish
	$(LANE_LAYOUT_ORFS) do-gds

# hand-off views of the routed lane
# They have a folder of their own, because the top's early views from the placed database take the same names in
# the results folder. The GDS keeps its flow name there, so that the top reads either folder alike.
LANE_FINAL_VIEWS = $(LANE_WORK)/views/$(LANE_VARIANT)
LANE_FINAL_CORNERS = slow typical fast
LANE_FINAL_FILES = $(addprefix $(LANE_FINAL_VIEWS)/,qrd_lane.lef qrd_lane.v qrd_lane.spef 6_final.gds) \
  $(foreach corner,$(LANE_FINAL_CORNERS),$(LANE_FINAL_VIEWS)/qrd_lane_$(corner).lib)
LANE_FINAL_INPUTS = $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.spef 6_final.v 6_final.def 6_final.gds) \
  $(LANE_ROOT)/constraints/qrd_lane_func.sdc $(LANE_FLOW)/views.tcl $(LANE_ROOT)/flow/common/timing_model.tcl \
  $(LANE_ROOT)/scripts/layout_picture.py
LANE_FINAL_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LANE_FINAL_DB=$(LANE_RESULTS)/6_final.odb \
  LANE_FINAL_SPEF=$(LANE_RESULTS)/6_final.spef LANE_VIEWS_SOURCE_SDC=$(LANE_ROOT)/constraints/qrd_lane_func.sdc \
  LANE_VIEWS_SDC=$(LANE_FINAL_VIEWS)/qrd_lane_views.sdc openroad -no_splash -threads 4 -exit
LANE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)

lane-final: $(LANE_STAMPS)/final.done

$(LANE_STAMPS)/final.sha256: $(LANE_RESULTS)/6_final.gds lane-force
	$(call lane_stamp,$(LANE_FINAL_INPUTS))

$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.sha256
	@mkdir -p $(LANE_FINAL_VIEWS)
	LANE_VIEWS_CORNER=lef LANE_VIEWS_OUT=$(LANE_FINAL_VIEWS)/qrd_lane.lef $(LANE_FINAL_OPENROAD) $(LANE_FLOW)/views.tcl \
	  > $(LANE_FINAL_VIEWS)/views_lef.log 2>&1 || { tail -20 $(LANE_FINAL_VIEWS)/views_lef.log; exit 1; }
	for corner in $(LANE_FINAL_CORNERS); do \
	  LANE_VIEWS_CORNER=$$corner LANE_VIEWS_OUT=$(LANE_FINAL_VIEWS)/qrd_lane_$$corner.lib $(LANE_FINAL_OPENROAD) \
	    $(LANE_FLOW)/views.tcl > $(LANE_FINAL_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_FINAL_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL_VIEWS)/qrd_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_FINAL_VIEWS)/qrd_lane.spef
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL_VIEWS)/6_final.gds
	klayout -zz -r $(LANE_ROOT)/scripts/layout_picture.py -rd def_=$(LANE_RESULTS)/6_final.def \
	  -rd png=$(LANE_FINAL_VIEWS)/qrd_lane.png -rd lefs="$(LANE_LEFS)" -rd width=300
	sha256sum $(LANE_FINAL_FILES) > $@

lane-clean:
	rm -rf $(LANE_WORK)/results/asap7/qrd_lane/$(LANE_VARIANT) $(LANE_WORK)/logs/asap7/qrd_lane/$(LANE_VARIANT) \
	  $(LANE_WORK)/reports/asap7/qrd_lane/$(LANE_VARIANT) $(LANE_WORK)/objects/asap7/qrd_lane/$(LANE_VARIANT) $(LANE_STAMPS) \
	  $(LANE_FINAL_VIEWS)
