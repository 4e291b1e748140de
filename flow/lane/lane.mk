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

# stage inputs
LANE_SETTINGS = $(addprefix $(LANE_FLOW)/,config.mk sources.mk lane.mk)
include $(LANE_FLOW)/sources.mk
LANE_RTL = $(foreach module,$(LANE_MODULES),$(LANE_ROOT)/rtl/$(module).sv)
LANE_SYNTH_INPUTS = $(LANE_SETTINGS) $(LANE_ROOT)/constraints/qrd_lane_func.sdc $(LANE_RTL)
LANE_FLOORPLAN_INPUTS = $(LANE_SETTINGS) $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.sdc \
  $(addprefix $(LANE_FLOW)/,die_area.tcl pins.tcl scan_insert.tcl pdn.tcl)
LANE_PLACE_INPUTS = $(LANE_SETTINGS) $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
  $(addprefix $(LANE_FLOW)/,scan_stitch.tcl scan_enable.tcl place_repair.tcl placed_timing.tcl)

# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so its date moves only then.
define lane_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: lane-synth lane-floorplan lane-place lane-clean lane-force

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb

$(LANE_STAMPS)/synth.sha256: lane-force
	$(call lane_stamp,$(LANE_SYNTH_INPUTS))

$(LANE_STAMPS)/floorplan.sha256: $(LANE_RESULTS)/1_synth.odb lane-force
	$(call lane_stamp,$(LANE_FLOORPLAN_INPUTS))

$(LANE_STAMPS)/place.sha256: $(LANE_RESULTS)/2_floorplan.odb lane-force
	$(call lane_stamp,$(LANE_PLACE_INPUTS))

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha256
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha256
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sha256
	$(LANE_ORFS) do-place

lane-clean:
	rm -rf $(LANE_WORK)/results/asap7/qrd_lane/$(LANE_VARIANT) $(LANE_WORK)/logs/asap7/qrd_lane/$(LANE_VARIANT) \
	  $(LANE_WORK)/reports/asap7/qrd_lane/$(LANE_VARIANT) $(LANE_WORK)/objects/asap7/qrd_lane/$(LANE_VARIANT) $(LANE_STAMPS)
