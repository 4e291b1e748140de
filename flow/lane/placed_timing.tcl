# Placed timing of the lane at the slow corner: slack by clock, the crossings' bounds, the worst paths with their
# depth, and the cell mix by Vt. Runs as the hook after detailed placement, or alone on 3_place.odb.

source [file normalize [file dirname [info script]]/../common/placed_report.tcl]

# cells on a path past its startpoint, and how many of them are buffers or inverters
proc path_depth {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set pins [lreverse [$path pins]]
  set cells 0
  set buffers 0
  foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    incr cells
    set cell [[$pin instance] liberty_cell]
    if {[$cell is_buffer] || [$cell is_inverter]} { incr buffers }
  }
  return [list $cells $buffers [get_full_name $start]]
}

# slack by clock
set groups [timed_groups {core_clk adc_clk {path delay} asynchronous}]
clock_slack_table $groups

# worst paths
foreach group $groups {
  line ""
  line "Worst endpoints of $group at the slow corner"
  line [format "%8s %8s %6s %8s  %s" slack arrival cells buffers "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_group [list $group] -corner slow -sort_by_slack -group_path_count 12 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lassign [path_depth $path_end] cells buffers start
    line [format "%8.1f %8.1f %6d %8d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [sta::time_sta_ui [$path_end data_arrival_time]] $cells $buffers $start [get_full_name [[$path_end vertex] pin]]]
  }
}

# failing endpoints by register group, with the worst slack of each
set failing_groups [dict create]
foreach path_end [find_timing_paths -path_group core_clk -corner slow -sort_by_slack -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
  set name [get_full_name [$path_end pin]]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  if {![dict exists $failing_groups $name]} {
    dict set failing_groups $name [list 0 [sta::time_sta_ui [$path_end slack]]]
  }
  dict set failing_groups $name [lreplace [dict get $failing_groups $name] 0 0 \
    [expr {[lindex [dict get $failing_groups $name] 0] + 1}]]
}
line ""
line "Failing core_clk endpoints by register"
dict for {name entry} $failing_groups {
  line [format "%6d %8.1f  %s" {*}$entry $name]
}

# cell mix
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set counts [dict create]
set total_cells 0
set total_area 0.0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} continue
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts $vt
  incr total_cells
  set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / ($microns * $microns)}]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match ICG* $name]} { incr clock_gates }
}
line ""
line [format "cells %d (scan flops %d, clock gates %d), area %.1f um2, no taps" \
  $total_cells $scan_flops $clock_gates $total_area]
dict for {vt count} $counts {
  line [format "  %-4s %6d  %5.1f %%" $vt $count [expr {100.0 * $count / $total_cells}]]
}

write_placed_report 3_lane_timing.txt
