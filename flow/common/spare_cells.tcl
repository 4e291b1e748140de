# Spare-cell groups for metal-only changes, on a regular grid over the core of either level

set block [ord::get_db_block]
set db [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# group
# A group holds gates only. A spare flop would be an unclocked endpoint, or a clocked one outside the scan chains.
lassign $::env(SPARE_TIE_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL" || [$tie_master findMTerm $tie_port] eq "NULL"} {
  utl::error FLW 940 "No tie cell $tie_name with pin $tie_port."
}
set group_masters [list $tie_master]
set group_width [$tie_master getWidth]
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL" || [$master isSequential]} {
    utl::error FLW 941 "Spare cell $name is not a combinational cell of the loaded libraries."
  }
  lappend group_masters $master
  set group_width [expr {$group_width + [$master getWidth]}]
}
set group_area [expr {$group_width * [$tie_master getHeight] / ($microns * $microns)}]

# cells of the design
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 942 "The design already holds spare cells."
  }
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($microns * $microns)}]
}
set wanted [expr {max(1, int(ceil($::env(SPARE_AREA_PERCENT) / 100.0 * $cell_area / $group_area)))}]

# keep-outs
# Macros with their halos, and every blockage, soft ones too, since a spare group in an SRAM pin strip or a channel
# would stand in the way of the routes there. Taps and the cells that earlier hooks fixed are stepped past later.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} { set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
  lassign $margins left bottom right top
  lappend keep_outs [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] \
    [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($microns * $microns)}]
}

# the grid points of a pitch that fall on a row outside the keep-outs, as {row x}
proc grid_points {core pitch rows keep_outs} {
  set columns [expr {max(1, round([$core dx] / $pitch))}]
  set lines [expr {max(1, round([$core dy] / $pitch))}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set kept 0
      foreach box $keep_outs {
        lassign $box x_min y_min x_max y_max
        if {$x_min <= $x && $x < $x_max && $y_min <= $y && $y < $y_max} {
          set kept 1
          break
        }
      }
      if {$kept} continue
      foreach entry $rows {
        lassign $entry x_min y_min x_max y_max row
        if {$x_min <= $x && $x < $x_max && $y_min <= $y && $y < $y_max} {
          lappend points [list $row $x]
          break
        }
      }
    }
  }
  return [list $columns $lines $points]
}

# grid
# The first pitch gives each group an equal share of the row area. Where macros and channels break up the rows, as
# at the top, fewer points land on them, and the pitch is narrowed until enough do.
set core [$block getCoreArea]
set pitch [expr {sqrt($row_area / $wanted) * $microns}]
while 1 {
  lassign [grid_points $core $pitch $rows $keep_outs] columns lines points
  if {[llength $points] >= $wanted || $pitch < 2 * $group_width} break
  set pitch [expr {0.98 * $pitch}]
}

# obstacles in the rows: keep-outs, taps and fixed cells
set obstacles $keep_outs
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# placement
set report [open $::env(REPORTS_DIR)/2_spare_cells.txt w]
set groups 0
set spares {}
set tie_nets {}
foreach point $points {
  lassign $point place_row target_x

  # The nearest free stretch of the row, stepping out a site at a time on either side.
  set row_box [$place_row getBBox]
  set site_width [[$place_row getSite] getWidth]
  set blocked {}
  foreach box $obstacles {
    lassign $box x_min y_min x_max y_max
    if {$y_min < [$row_box yMax] && $y_max > [$row_box yMin]} { lappend blocked [list $x_min $x_max] }
  }
  set start [expr {[$row_box xMin] + ($target_x - $group_width / 2 - [$row_box xMin]) / $site_width * $site_width}]
  set found ""
  set reach [expr {[$row_box dx] / $site_width}]
  for {set step 0} {$step <= $reach && $found eq ""} {incr step} {
    foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$x < [$row_box xMin] || $x + $group_width > [$row_box xMax]} continue
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $x + $group_width && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
      if {$free} {
        set found $x
        break
      }
    }
  }
  if {$found eq ""} continue

  # cells, tie first, every input on the tie and every output left open
  set net [odb::dbNet_create $block spare_${groups}_tie]
  lappend tie_nets $net
  set x $found
  foreach master $group_masters {
    regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
    set inst [odb::dbInst_create $block $master spare_${groups}_[string tolower $kind]]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "SPARE_CELLS holds two cells of the kind $kind."
    }
    $inst setOrient [$place_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    if {$master eq $tie_master} {
      [$inst findITerm $tie_port] connect $net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
    }
    set x [expr {$x + [$master getWidth]}]
    lappend spares $inst
  }
  lappend obstacles [list $found [$row_box yMin] $x [$row_box yMax]]
  puts $report [format "spare_%-4d %9.3f %9.3f" $groups [expr {$found / $microns}] [expr {[$row_box yMin] / $microns}]]
  incr groups
}
close $report

# supplies, then don't-touch
# The hook runs after the power grid, so the supply pins are joined here. Don't-touch goes on last, because odb
# refuses connections to a don't-touch cell or net and global_connect skips such cells.
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

set spare_area [expr {$groups * $group_area}]
utl::info FLW 944 [format "Placed %d spare groups of %d cells on a %d x %d grid, %d points left out, %.1f um2,\
  %.2f %% of %.1f um2 of cells." $groups [llength $group_masters] $columns $lines [expr {$columns * $lines - $groups}] \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
