# Hand-off views of the routed lane: the abstract LEF, or the Liberty model of one corner with the extracted
# parasitics. Each corner runs in a session of its own.

read_db $::env(LANE_FINAL_DB)
set block [ord::get_db_block]

# abstract
if {$::env(LANE_VIEWS_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS_OUT)
  exit
}

# kit libraries of the corner, for every Vt that the lane uses
set corner_tag [dict get {slow SS typical TT fast FF} $::env(LANE_VIEWS_CORNER)]
set vts {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict set vts $vt 1
  }
}
set kit_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt [dict keys $vts] {
  dict for {group date} $kit_libs {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date
  }
}

# constraints of the built tree, and the routed parasitics
set ::clock_tree_built 1
source $::env(LANE_VIEWS_SDC)
read_spef $::env(LANE_FINAL_SPEF)

# model
# The top adds its own latency to the lane's clock pins, so the model carries none of its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qrd_lane_$::env(LANE_VIEWS_CORNER) -cell_name qrd_lane $::env(LANE_VIEWS_OUT)
