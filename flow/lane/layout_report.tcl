# Lane timing at both corners, clock insertion delay and skew by clock, cell area with the spare cells apart, and
# the hold buffers' share. Sourced at the end of the clock tree and final report stages, with LANE_REPORT naming
# the stage.

source [file normalize [file dirname [info script]]/../common/slack_report.tcl]
set lines {}

# slack by path group and corner
set groups {}
foreach group {core_clk adc_clk {path delay} asynchronous} {
  if {[llength [find_timing_paths -path_group [list $group] -corner slow -group_path_count 1]]} { lappend groups $group }
}
line "Slack by path group and corner, clocks propagated (ps)"
line [format "%-12s %-6s %9s %11s %7s %9s %11s %7s" group corner setup_WNS setup_TNS failing hold_WNS hold_TNS failing]
foreach group $groups {
  foreach corner {slow fast} {
    set row [format "%-12s %-6s" $group $corner]
    foreach min_max {max min} {
      lassign [group_slack $group $corner $min_max] worst total failing
      if {$worst eq ""} {
        append row [format " %9s %11s %7s" - - -]
      } else {
        append row [format " %9.1f %11.1f %7d" $worst $total $failing]
      }
    }
    line $row
  }
}

# insertion delay and skew
# report_clock_skew stops on an unset variable in this build, and the latency report gives the skew as well.
foreach clock {core_clk adc_clk} {
  foreach corner {slow fast} {
    line ""
    line "$clock at the $corner corner"
    sta::with_output_to_variable report [list report_clock_latency -clocks [get_clocks $clock] -scenes $corner]
    foreach text [split $report \n] { if {[string trim $text] ne ""} { line "  $text" } }
  }
}

# area, spare cells and hold buffers
# The spare cells are counted apart from the rest, and the hold buffers' share is of all cells, spares included.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
set cells 0
set spare_area 0.0
set spare_count 0
set spare_groups [dict create]
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / ($microns * $microns)}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $cell_area}]
    incr spare_count
    dict set spare_groups $group 1
    continue
  }
  set area [expr {$area + $cell_area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
    incr hold_count
  }
}
set total_area [expr {$area + $spare_area}]
line ""
line [format "cells %d, area %.1f um2 (no taps, fill or spare cells)" $cells $area]
line [format "spare cells %d in %d groups, %.1f um2, %.2f %% of the cell area" $spare_count [dict size $spare_groups] \
  $spare_area [expr {100 * $spare_area / $total_area}]]
line [format "hold buffers %d, %.1f um2, %.2f %% of the cell area" $hold_count $hold_area \
  [expr {100 * $hold_area / $total_area}]]

set report [open $::env(REPORTS_DIR)/$::env(LANE_REPORT)_lane_layout.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
