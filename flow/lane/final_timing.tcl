# The stock report reads the SPEF once, for one corner, which left the fast corner's hold a few ps off. Each corner
# reads it here, and the functional constraints are read again, with scan_en held as sign-off holds it.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(LANE_SDC_FILE)

# record
set ::env(LANE_REPORT) 6_final
source $::env(LANE_FLOW_DIR)/layout_report.tcl
