# Port budgets count from the mean arrival of the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)

# The functional constraints hold scan_en at 0, which would leave the chains without hold repair. Freed here, the
# shift paths are timed on the same trees as in shift mode and get their hold buffers. scan_en itself only changes
# between shift and capture at the shift clock, so its own paths are left out: timed at 1 GHz they drew the setup
# repair into its tree, whose removed buffers then broke the slew limit on 103 scan enable pins.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# In shift and in scan capture one clock drives both trees, so the crossings from the adc tree (about 110 ps at SS)
# into the core tree (about 260 ps) get a hold check that the functional constraints leave out. Their hold is
# repaired here as if both clocks were one, and their setup keeps the functional bound.
unset_path_exceptions -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose

# record
set ::env(LANE_REPORT) 4_cts
source $::env(LANE_FLOW_DIR)/layout_report.tcl
