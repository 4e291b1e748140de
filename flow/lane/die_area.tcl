# Lane outline and its starting utilization with the spare cells, and the outline that the cells would need at 62 %

# die and core
# The outline is 66.96 x 133.92 um, 1:2, and the top places its lanes by it. The width is 248 steps of 0.27 um, so
# both sides fall on the site and row grids.
set width 66.960
set height 133.920
set margin $::env(LANE_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# cell area
# Every flop is counted as its scan twin, because the swap to scan flops follows the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master microns} {
  return [expr {[$master getWidth] * [$master getHeight] / ($microns * $microns)}]
}

set cells 0
set flops 0
set synth_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $microns]
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $microns]
    incr flops
  }
  set scan_area [expr {$scan_area + $area}]
  incr cells
}

# spare cells
# The count follows the rule of spare_cells.tcl for a core without macros: SPARE_AREA_PERCENT of the cell area in
# groups, on a grid of square pitch rounded to whole columns and lines, narrowed until it holds them all.
set group_area [master_area [$db findMaster [lindex $::env(SPARE_TIE_CELL_AND_PORT) 0]] $microns]
foreach name $::env(SPARE_CELLS) {
  set group_area [expr {$group_area + [master_area [$db findMaster $name] $microns]}]
}
set wanted [expr {int(ceil($::env(SPARE_AREA_PERCENT) / 100.0 * $scan_area / $group_area))}]

proc spare_groups {core_width core_height wanted} {
  set pitch [expr {sqrt($core_width * $core_height / $wanted)}]
  while {max(1, round($core_width / $pitch)) * max(1, round($core_height / $pitch)) < $wanted} {
    set pitch [expr {0.98 * $pitch}]
  }
  return [expr {max(1, round($core_width / $pitch)) * max(1, round($core_height / $pitch))}]
}

set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]
set groups [spare_groups $core_width $core_height $wanted]
set spare_area [expr {$groups * $group_area}]

# outline at 62 %
# The smallest 1:2 die on the 0.27 um grid whose core holds the scan-ready cells and their spare groups at 62 %.
# The first guess solves (w - 2m)(2w - 2m) = area / 0.62 with the planned spare area, and the grid count of spare
# groups may then take it one step further.
set target 0.62
set step 0.27
set needed [expr {($scan_area + $wanted * $group_area) / $target}]
set steps [expr {int(ceil((6 * $margin + sqrt(4 * $margin * $margin + 8 * $needed)) / 4 / $step - 1e-6))}]
while 1 {
  set new_width [expr {$steps * $step}]
  set new_core_width [expr {$new_width - 2 * $margin}]
  set new_core_height [expr {2 * $new_width - 2 * $margin}]
  set new_groups [spare_groups $new_core_width $new_core_height $wanted]
  set new_used [expr {$scan_area + $new_groups * $group_area}]
  if {$new_used <= $target * $new_core_width * $new_core_height} break
  incr steps
}

# record
set lines [list \
  [format "cells             %d, of which %d flops become scan flops" $cells $flops] \
  [format "synthesized area  %.1f um2" $synth_area] \
  [format "scan-ready area   %.1f um2" $scan_area] \
  [format "spare cells       %d groups of %.3f um2, %.1f um2, %.2f %% of the scan-ready area" \
    $groups $group_area $spare_area [expr {100 * $spare_area / $scan_area}]] \
  [format "die               %.3f x %.3f um, frozen" $width $height] \
  [format "core              %.3f x %.3f um, margin %.2f um" $core_width $core_height $margin] \
  [format "utilization       %.2f %% with the spare cells, %.2f %% without" \
    [expr {100 * ($scan_area + $spare_area) / $core_area}] [expr {100 * $scan_area / $core_area}]] \
  [format "outline at 62 %%   %.3f x %.3f um, %d spare groups, utilization %.2f %%" \
    $new_width [expr {2 * $new_width}] $new_groups [expr {100 * $new_used / ($new_core_width * $new_core_height)}]]]
set report [open $::env(REPORTS_DIR)/2_die_area.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
