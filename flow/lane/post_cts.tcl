# Port budgets count from the mean arrival of the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)
estimate_parasitics -placement

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
