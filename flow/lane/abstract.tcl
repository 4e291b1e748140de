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

# kit libraries, constraints and placement parasitics
source [file join [file dirname [info script]] .. common timing_model.tcl]
read_kit_libraries $block [dict get {slow SS typical TT fast FF} $::env(LANE_VIEWS_CORNER)]
write_model_constraints $::env(LANE_VIEWS_SOURCE_SDC) $::env(LANE_VIEWS_SDC)
read_sdc $::env(LANE_VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_model qrd_lane_$::env(LANE_VIEWS_CORNER) qrd_lane $::env(LANE_VIEWS_OUT)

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
