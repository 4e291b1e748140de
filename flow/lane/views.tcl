# Hand-off views of the routed lane: the abstract LEF, or the Liberty model of one corner with the extracted
# parasitics. Each corner runs in a session of its own.

read_db $::env(LANE_FINAL_DB)
set block [ord::get_db_block]

# abstract
if {$::env(LANE_VIEWS_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS_OUT)
  exit
}

# kit libraries, constraints of the built tree, and the routed parasitics
source [file join [file dirname [info script]] .. common timing_model.tcl]
read_kit_libraries $block [dict get {slow SS typical TT fast FF} $::env(LANE_VIEWS_CORNER)]
write_model_constraints $::env(LANE_VIEWS_SOURCE_SDC) $::env(LANE_VIEWS_SDC)
set ::clock_tree_built 1
source $::env(LANE_VIEWS_SDC)
read_spef $::env(LANE_FINAL_SPEF)
write_model qrd_lane_$::env(LANE_VIEWS_CORNER) qrd_lane $::env(LANE_VIEWS_OUT)

# input slew
puts "max_transition [lane_input_slew] ps on [limit_input_slew $block $::env(LANE_VIEWS_OUT) [lane_input_slew]] input pins"
