# End of global placement: the units' boxes, then the column regions released

source [file normalize [file dirname [info script]]/column_units.tcl]
set block [ord::get_db_block]

# The cells that global placement added or removed are left out, so each unit is what its region held.
set units [dict create]
dict for {name unit} $::placed_units {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set units $inst $unit
  }
}
set lines [unit_boxes $block $units]
set report [open $::env(REPORTS_DIR)/3_column_units.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# The legalizer keeps every cell out of a region whose group it is not in, and the repair, clock tree and hold
# buffers of the later stages are in none, so the regions end with global placement. From here on cells move only
# locally.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file normalize [file dirname [info script]]/../common/scan_stitch.tcl]
