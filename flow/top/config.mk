# qrd_top on ASAP7, with the four lanes as one hardened block

export PLATFORM = asap7
export DESIGN_NAME = qrd_top
export DESIGN_NICKNAME = qrd_top

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR

# sources and constraints
# The lane's own RTL is read for its ports only, since qrd_lane is a black box here.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = qrd_lane
export SDC_FILE = $(PROJECT_DIR)/constraints/qrd_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export CORNERS = slow fast

# macros
# The SRAMs have a typical view only, so the same file serves both corners. The lane's views come from its own flow,
# one Liberty file for each corner. Synthesis keeps the lane a black box from its RTL ports, so only the later stages
# are given LANE_VIEWS, the folder of the routed lane's hand-off views.
SRAM_MACROS = fakeram_256x128 fakeram_256x64
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LANE_VIEWS ?=
LANE_LEF = $(if $(LANE_VIEWS),$(LANE_VIEWS)/qrd_lane.lef)
LANE_LIB = $(if $(LANE_VIEWS),$(LANE_VIEWS)/qrd_lane_$(1).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(call LANE_LIB,slow)
export ADDITIONAL_GDS = $(wildcard $(LANE_VIEWS)/6_final.gds)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(call LANE_LIB,slow)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(call LANE_LIB,fast)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# The die follows from the lane's size: four lanes in a row over the converter band, their macros on top. Every
# plain flop becomes its scan twin once the floorplan stands, as in the lane.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_area.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lane/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/clock_muxes.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# The lane's row, channels and macro rise follow from its abstract (outline.tcl): every lane origin stands on the
# 0.432 um grid common to the M5 tracks and the sites, the edge strips and the lane gap are the widest on that grid
# within TOP_CHANNEL_LIMIT, and the macros rise at least TOP_MACRO_RISE above the lanes, onto the next M4 track.
# For the 72.9 um lane that gives edges of 7.776 um, a gap of 7.884 um and a rise of 2.184 um.
export TOP_CHANNEL_LIMIT = 8.0
export TOP_SOUTH_BAND = 15.12
export TOP_MACRO_RISE = 2.16
export TOP_NORTH_MARGIN = 8.91
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# rows cut along each SRAM pin edge (um)
export TOP_PIN_STRIP = 5.0

# spare cells
# The same groups as in the lane, placed after the power grid between the macros' halos, the pin strips and the
# channels.
export POST_PDN_TCL = $(PROJECT_DIR)/flow/common/spare_cells.tcl
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export SPARE_AREA_PERCENT = 1.0

# placement
# Global placement holds the receiver and configuration decoder in the westmost column, by the sequencer pins, and
# the event former, arbiter and decoder port slice in the eastmost, by the decoder and outcome pins, with a region
# for each of the two columns (column_regions.tcl). The regions end with global placement, and the top's two chains
# are then stitched by location (column_release.tcl). Setup is repaired before detailed placement, as in the lane.
# The event former's lane mask (its register is named busy) is the flag that the configuration decoder reads to
# reject commands, through to the kernel controllers' address registers. Held in the eastmost column it put 250 um of
# wire twice into those paths, and global route ended at -18.3 ps at SS on them (run top-r14-grt2), so it stands in
# the westmost.
export TOP_COLUMN_UNITS = u_receiver 0 u_config 0 u_event_former 3 u_event_former.busy 0 u_arbiter 3 \
  u_arbiter.u_slice 3
# The target density stays at 0.5, at which release 1.3 kept every kernel macro pin within reach of the router.
export PLACE_DENSITY ?= 0.5
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/column_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/column_release.tcl
export SCAN_CHAINS = core_clk 2
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/scan_enable.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_PLACE_TNS_PERCENT = 100
# Setup is repaired to 20 ps here and after the clock tree and global route, so that sign-off keeps about 15 ps.
export TOP_PLACE_SETUP_MARGIN = 20
# Repeaters at most this far apart (um) on every signal net, for the configuration and control buses to the lanes'
# inputs (place_repair.tcl).
export TOP_PLACE_MAX_WIRE = 100
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/placed_timing.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
