# qrd_lane on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = qrd_lane
export DESIGN_NICKNAME = qrd_lane

LANE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(LANE_FLOW_DIR)/../..)
export LANE_FLOW_DIR

# sources and constraints
include $(LANE_FLOW_DIR)/sources.mk
export VERILOG_FILES = $(foreach module,$(LANE_MODULES),$(PROJECT_DIR)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/qrd_lane_func.sdc
export LANE_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# libraries and corners
# Synthesis maps at the slow corner. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
# The platform's adder map (FAx1, HAxp5) and ABC's quick pass give slow multipliers, so both are left out and the
# final ABC run maps the adders for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Every module is kept whole, small ones too, so that ABC maps each datapath on its own. After the same placement
# repair that left 3 failing endpoints against 35 from flat synthesis, and every cell keeps its module's name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/die_area.tcl
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_insert.tcl
export LANE_CORE_MARGIN = 1.08
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl

# spare cells
# Groups of gates for metal-only changes, about 1 % of the cell area on a grid over the core. They are placed after
# the taps and the power grid, fixed, and marked don't-touch so that no repair removes or resizes them.
export POST_PDN_TCL = $(PROJECT_DIR)/flow/common/spare_cells.tcl
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export SPARE_AREA_PERCENT = 1.0

# placement
export PLACE_DENSITY = 0.70
# Four chains of core_clk flops and one of adc_clk flops, each synchronizer's second stage right behind its first
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk 4 adc_clk 1
export SCAN_SYNCHRONIZER_PAIRS = 1
export PRE_RESIZE_TCL = $(LANE_FLOW_DIR)/scan_enable.tcl
export POST_RESIZE_TCL = $(LANE_FLOW_DIR)/place_repair.tcl
export LANE_PLACE_TNS_PERCENT = 30
# Setup is repaired to 20 ps at every stage, so that sign-off keeps about 15 ps after the clock tree and extraction.
export LANE_PLACE_SETUP_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/placed_timing.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
