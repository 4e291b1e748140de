# Lane views for the top from a placed lane: the abstract LEF, or the Liberty model of one corner

read_db $::env(LANE_VIEWS_DB)
set block [ord::get_db_block]

# abstract
# Every layer up to M6 is taken whole, since the lane is routed there later, and the pins stay where they were placed.
if {$::env(LANE_VIEWS_CORNER) eq "lef"} {
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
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

# constraints and placement parasitics
read_sdc $::env(LANE_VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# model
# The top adds its own latency to the lane's clock pins, so the model carries none of its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qrd_lane_$::env(LANE_VIEWS_CORNER) -cell_name qrd_lane $::env(LANE_VIEWS_OUT)

# clock tree arcs
# This OpenSTA writes clock tree arcs for ideal clocks as well, from the lane's unbuffered clock nets (1.6 ns), and
# a reader with ideal clocks takes them off the clock-to-output arcs, which never held them. The arcs are dropped,
# as newer versions do for ideal clocks, so that the top sees the lane's registers at the ideal clock edge.
set model [open $::env(LANE_VIEWS_OUT)]
set lines [split [read $model] \n]
close $model
set kept {}
set group {}
foreach text $lines {
  if {$group eq "" && $text eq "      timing() \{"} {
    set group [list $text]
  } elseif {$group ne ""} {
    lappend group $text
    if {$text eq "      \}"} {
      if {![regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]} {
        lappend kept {*}$group
      }
      set group {}
    }
  } else {
    lappend kept $text
  }
}
if {[lsearch -glob $kept *clock_tree_path*] >= 0} {
  error "$::env(LANE_VIEWS_OUT) keeps a clock tree arc in a layout that this script does not know"
}
set model [open $::env(LANE_VIEWS_OUT) w]
puts -nonewline $model [join $kept \n]
close $model
