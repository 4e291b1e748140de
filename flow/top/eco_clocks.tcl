# Clock branches of the routed top brought back to the clock tree's plan by Vt swaps, ahead of the SRAM offset step
# openroad -threads 4 -exit flow/top/eco_clocks.tcl, with the variables that flow/top/eco.mk passes
#
# A lane's place is TOP_LANE_MEAN_INSERTION ahead of the register tree's mean arrival, so that the lanes' registers
# arrive with the top's. Routing makes the register tree later than placement parasitics show, and not evenly: in run
# top-r14f it came out about 44 ps later at SS, one branch in the east far more than the rest, while the lane
# branches stayed where they were built. This step reads the routed top at SS with its extracted parasitics, one
# session, and swaps to RVT on the same wires:
# - every cell of the lanes' branch from the clock mux, if the lanes lead their place on average by more than
#   ECO_LANE_TOLERANCE ps, and
# - each leaf buffer of the register tree whose registers all arrive more than ECO_LEAF_LEAD ps ahead of the mean.
# LVT and RVT cells of one function share one layout, so the wires stay as detailed routing left them. The SRAM
# offset step that follows measures against the new register tree.

set eco_work $::env(ECO_WORK)/clocks
file mkdir $eco_work
set platform $::env(PLATFORM_DIR)
set liberty_dir $platform/lib/NLDM
set project [file normalize [file join [file dirname [info script]] ../..]]
set lane_insertion $::env(ECO_LANE_INSERTION)
set lane_tolerance $::env(ECO_LANE_TOLERANCE)
set leaf_lead $::env(ECO_LEAF_LEAD)
foreach file [list $::env(ECO_BASE_ODB) $::env(ECO_BASE_SPEF) $::env(LANE_VIEWS)/qrd_lane_slow.lib] {
  if {![file isfile $file]} {
    error "input missing: $file"
  }
}

suppress_msg 1212
foreach vt {L R} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeram_256x64.lib
read_liberty $::env(LANE_VIEWS)/qrd_lane_slow.lib
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $project/constraints/qrd_top_func.sdc
read_spef $::env(ECO_BASE_SPEF)

set report [open $::env(ECO_RESULTS)/eco_clocks.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}
note "qrd_top clock branch ECO on [file normalize $::env(ECO_BASE_ODB)], at SS (ps, late arrival)"
note "lanes planned $lane_insertion ps ahead of the register mean, within $lane_tolerance ps;\
  leaves more than $leaf_lead ps ahead of the mean are slowed"

# the top's registers: kit flops clocked by core_clk
proc registers {} {
  set pins {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc lane_pins {} {
  return [lsort [lmap inst [get_cells -filter "ref_name == qrd_lane" *] {string cat [get_full_name $inst] /core_clk}]]
}

proc measure {label} {
  global lane_insertion
  set arrivals [lmap pin [registers] {get_property $pin arrival_max_rise}]
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set leads {}
  set lanes {}
  foreach pin [lane_pins] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    lappend lanes [format "%s %.1f" [file dirname $pin] $arrival]
    lappend leads [expr {$mean - $lane_insertion - $arrival}]
  }
  set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
  note [format "%s: %d registers %.1f to %.1f, mean %.1f; lanes %s, leading their place by %.1f on average" $label \
    [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean [join $lanes ", "] $lead]
  return [dict create mean $mean lead $lead]
}

proc driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    return $candidate
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [get_property $inst ref_name]]
}

# every buffer and inverter fed from a cell's output, through buffers and inverters
proc fed_from {inst} {
  set found {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      lappend found $cell
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] \
          -filter "direction == input"] {
        set load [$pin instance]
        if {[is_buffer $load]} {
          lappend next $load
        }
      }
    }
    set front $next
  }
  return $found
}

proc to_rvt {cells} {
  set swapped 0
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $master]} {
      replace_cell $cell [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
      incr swapped
    }
  }
  return $swapped
}

set before [measure "before"]

# lane branch: back from a lane pin to the first buffer after the clock mux, then everything it feeds
set root [[driver [lindex [lane_pins] 0]] instance]
while {1} {
  set up [driver [get_full_name $root]/A]
  if {$up eq "" || ![is_buffer [$up instance]]} {
    break
  }
  set root [$up instance]
}
set branch [fed_from $root]
if {[dict get $before lead] > $lane_tolerance} {
  note "lanes' branch from [get_full_name $root]: [to_rvt $branch] of [llength $branch] cells to RVT"
} else {
  note "lanes' branch from [get_full_name $root]: within the tolerance, unchanged"
}
set after_lanes [measure "after the lanes' branch"]

# early leaves
set threshold [expr {[dict get $after_lanes mean] - $leaf_lead}]
set leaves {}
set seen {}
foreach pin [registers] {
  set leaf [[driver [get_full_name $pin]] instance]
  set name [get_full_name $leaf]
  if {![is_buffer $leaf]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $seen $name] || $arrival > [dict get $seen $name]} {
    dict set seen $name $arrival
  }
}
dict for {name latest} $seen {
  if {$latest < $threshold} {
    lappend leaves [get_cells $name]
  }
}
note "[llength $leaves] leaves with every register ahead of [format %.1f $threshold]:\
  [to_rvt $leaves] to RVT: [join [lsort [lmap leaf $leaves {get_full_name $leaf}]] {, }]"
measure "after"

write_db $::env(ECO_CLOCKS_ODB)
close $report
