# Placed timing report of either level: design, slack by clock and report file

# The hook runs after detailed placement, and the script also runs alone on 3_place.odb.
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
}

source [file normalize [file dirname [info script]]/slack_report.tcl]
set lines {}

# path groups that hold a path
proc timed_groups {candidates} {
  set groups {}
  foreach group $candidates {
    if {[llength [find_timing_paths -path_group [list $group] -corner slow -group_path_count 1]]} { lappend groups $group }
  }
  return $groups
}

# slack by clock
proc clock_slack_table {groups} {
  upvar 1 lines lines
  line "Setup at the slow corner and hold at both corners, placed, clocks ideal (ps)"
  line [format "%-14s %10s %12s %8s %10s %10s" group WNS TNS failing hold_slow hold_fast]
  foreach group $groups {
    lassign [group_slack $group slow max] wns tns failing
    lassign [group_slack $group slow min] hold_slow
    lassign [group_slack $group fast min] hold_fast
    set row [format "%-14s %10.1f %12.1f %8d" $group $wns $tns $failing]
    foreach hold [list $hold_slow $hold_fast] {
      if {$hold eq ""} {
        append row [format " %10s" -]
      } else {
        append row [format " %10.1f" $hold]
      }
    }
    line $row
  }
}

# report file and log
proc write_placed_report {name} {
  upvar 1 lines lines
  set report [open $::env(REPORTS_DIR)/$name w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
