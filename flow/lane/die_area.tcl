# Die from the synthesized cells: 1:2 wide to tall, sized for the starting utilization once every flop is
# counted as its scan twin, because the swap to scan flops follows the floorplan.

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master microns} {
  return [expr {[$master getWidth] * [$master getHeight] / ($microns * $microns)}]
}

# cell area
set cells 0
set flops 0
set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $microns]
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set area [master_area [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $microns]
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
  incr cells
}

# die and core
# The die width is a whole number of 0.27 um steps, so both sides fall on the site and row grids.
set utilization $::env(LANE_UTILIZATION)
set margin $::env(LANE_CORE_MARGIN)
set core_area [expr {$scan_area / $utilization}]
set exact [expr {(6 * $margin + sqrt(36 * $margin * $margin - 8 * (4 * $margin * $margin - $core_area))) / 4}]
set width [expr {round($exact / 0.27) * 0.27}]
set height [expr {2 * $width}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# record
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set lines [list \
  [format "cells             %d, of which %d flops become scan flops" $cells $flops] \
  [format "synthesized area  %.1f um2" $synth_area] \
  [format "scan-ready area   %.1f um2" $scan_area] \
  [format "die               %.3f x %.3f um" $width $height] \
  [format "core              %.3f x %.3f um, margin %.2f um" $core_width $core_height $margin] \
  [format "utilization       %.1f %%" [expr {100 * $scan_area / ($core_width * $core_height)}]]]
set report [open $::env(REPORTS_DIR)/2_die_area.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
