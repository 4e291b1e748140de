# qrd_top flow stages, each rerun only when the content of its inputs changes

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TOP_ROOT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/qrd_top/base
TOP_STAMPS = $(TOP_WORK)/stamps

# DONT_USE_CELLS goes on the command line, because the platform sets its own. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The flow stages named on one command line run in order, so the flow is called with -j1 even under make -j.
TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)'

# From the floorplan on, the lane is read through the routed lane's hand-off views for LANE_VARIANT, so that the
# placed database holds the routed lane's master, pins and obstructions.
TOP_LANE_VIEWS ?= $(LANE_FINAL_VIEWS)
TOP_LANE_FILES = $(addprefix $(TOP_LANE_VIEWS)/,qrd_lane.lef qrd_lane_slow.lib qrd_lane_fast.lib 6_final.gds)
TOP_ORFS_VIEWS = $(TOP_ORFS) LANE_VIEWS=$(TOP_LANE_VIEWS)

# stage inputs
# The stamps up to placement hold the don't-use list in place of this file, so that adding later stages here
# leaves the placed database as it is.
TOP_SETTINGS = $(TOP_FLOW)/config.mk
TOP_STAMP_CELLS = dont_use $(TOP_DONT_USE)
TOP_SYNTH_INPUTS = $(TOP_SETTINGS) $(TOP_ROOT)/constraints/qrd_top_func.sdc $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_LANE_FILES) \
  $(addprefix $(TOP_FLOW)/,outline.tcl die_area.tcl pins.tcl macros.tcl clock_muxes.tcl pdn.tcl) \
  $(addprefix $(TOP_ROOT)/flow/,lane/scan_insert.tcl common/spare_cells.tcl)
TOP_PLACE_INPUTS = $(TOP_SETTINGS) $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_LANE_FILES) \
  $(addprefix $(TOP_FLOW)/,column_units.tcl column_regions.tcl column_release.tcl scan_enable.tcl place_repair.tcl \
    placed_timing.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,scan_port_buffers.tcl scan_stitch.tcl placed_report.tcl slack_report.tcl)

# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so its date moves only then.
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-final top-force

top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_STAMPS)/synth.sha256: top-force
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(TOP_STAMP_CELLS))

# The netlist alone is enough for the early checks, so synthesis needs no lane views.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha256
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

$(TOP_STAMPS)/floorplan.sha256: $(TOP_RESULTS)/1_2_yosys.v $(LANE_STAMPS)/final.done top-force
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMP_CELLS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	$(TOP_ORFS_VIEWS) do-1_synth do-floorplan

$(TOP_STAMPS)/place.sha256: $(TOP_RESULTS)/2_floorplan.odb top-force
	$(call top_stamp,$(TOP_PLACE_INPUTS),$(TOP_STAMP_CELLS))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha256
	$(TOP_ORFS_VIEWS) do-place

# The stages from the clock tree on read layout.mk, which includes config.mk.
TOP_LAYOUT_ORFS = $(TOP_ORFS) DESIGN_CONFIG=$(TOP_FLOW)/layout.mk LANE_VIEWS=$(TOP_LANE_VIEWS)
TOP_LAYOUT_SETTINGS = $(addprefix $(TOP_FLOW)/,config.mk layout.mk)
TOP_CTS_INPUTS = $(TOP_LAYOUT_SETTINGS) $(TOP_LANE_FILES) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
  $(TOP_ROOT)/constraints/qrd_top_func.sdc $(addprefix $(TOP_FLOW)/,pre_cts.tcl post_cts.tcl clock_procs.tcl)
TOP_GRT_INPUTS = $(TOP_LAYOUT_SETTINGS) $(TOP_LANE_FILES) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
  $(addprefix $(TOP_FLOW)/,layout_report.tcl grt_repair.tcl grt_post.tcl grt_clock_balance.tcl grt_scan_controls.tcl \
    clock_procs.tcl) \
  $(TOP_ROOT)/flow/common/slack_report.tcl

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb

# clock tree, timing repair and detailed placement
$(TOP_STAMPS)/cts.sha256: $(TOP_RESULTS)/3_place.odb top-force
	$(call top_stamp,$(TOP_CTS_INPUTS),$(TOP_STAMP_CELLS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha256
	$(TOP_LAYOUT_ORFS) do-cts

# global route
# The router stops with an error while any overflow is left.
$(TOP_STAMPS)/grt.sha256: $(TOP_RESULTS)/4_cts.odb top-force
	$(call top_stamp,$(TOP_GRT_INPUTS),$(TOP_STAMP_CELLS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha256
	$(TOP_LAYOUT_ORFS) do-5_1_grt

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_LAYOUT_ORFS) NUM_CORES=8 do-5_2_route
	$(TOP_LAYOUT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

top-final: $(TOP_RESULTS)/6_final.gds
