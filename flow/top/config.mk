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
# The lane is 72.9 um wide and its pins stand on the 48 nm M5 tracks, which the top's tracks match only where a lane's
# x origin is a multiple of 48 nm. A west edge of 7.776 um (18 x 0.432 um) and a gap of 7.884 um (72.9 + 7.884 =
# 187 x 0.432 um) put all four origins on both that grid and the 54 nm site grid.
export TOP_SOUTH_BAND = 15.12
export TOP_LANE_GAP = 7.884
export TOP_EDGE = 7.776
# The SRAM pins are M4 shapes whose centres lie on the top's M4 tracks (pitch 48 nm, offset 12 nm) only when the
# macro's y origin is a multiple of 48 nm. At a rise of 2.16 um every SRAM stood 24 nm off, and detailed routing
# found no way into the densest kernel macros' pins.
export TOP_MACRO_RISE = 2.184
export TOP_NORTH_MARGIN = 8.91
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
# The top's two chains are stitched by location after global placement, and setup is repaired before detailed
# placement, as in the lane. The logic gathers in the columns over the middle lanes, and at a target density of 0.65
# it crowded one kernel macro's pins beyond what detailed routing could reach, so the target is 0.5.
export PLACE_DENSITY ?= 0.5
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk 2
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/scan_enable.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_PLACE_TNS_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/placed_timing.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
