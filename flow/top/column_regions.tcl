# Column regions for global placement, each holding the logic that the floorplan puts over its lane

source [file normalize [file dirname [info script]]/column_units.tcl]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# The placer charges every placement blockage of the die against each region's own area, wherever the blockage
# stands. With release 1.3's channels and pin strips blocked, 8,058 um2 of blockages stood against a column of
# 3,708 um2, each region's free area came out negative, its target density below zero (GPL-0302), and global
# placement diverged (GPL-0307). The floorplan keeps its keep-outs free by cutting rows instead.
if {[llength [$block getBlockages]]} {
  utl::error FLW 951 "[llength [$block getBlockages]] placement blockages would leave the column regions no free area."
}

# regions
# Column N runs from lane N's top edge to the core's top edge, between the pin strips of its two macros. A column
# that holds a unit of TOP_COLUMN_UNITS becomes a region, and since a region keeps every other cell out, that lane's
# own controllers join it.
set strip [expr {round($::env(TOP_PIN_STRIP) * $microns)}]
set kinds {qrd_lane lane fakeram_256x128 kernel fakeram_256x64 history}
set stacks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $kinds $master] && [regexp {(\d+)} [$inst getName] -> lane]} {
    dict set stacks $lane [dict get $kinds $master] [$inst getBBox]
  }
}
set groups [dict create]
set boxes [dict create]
foreach lane [held_columns] {
  set stack [dict get $stacks $lane]
  set box [list [expr {[[dict get $stack kernel] xMax] + $strip}] [[dict get $stack lane] yMax] \
    [expr {[[dict get $stack history] xMin] - $strip}] [$core yMax]]
  set region [odb::dbRegion_create $block column$lane]
  odb::dbBox_create $region {*}$box
  dict set groups $lane [odb::dbGroup_create $region column$lane]
  dict set boxes $lane $box
}

# members
# The units are kept by name for the report at the end of global placement (column_release.tcl). A region counts
# only the fixed cells of its own group, so the taps and spare cells inside a column join it too.
set ::placed_units [dict create]
dict for {inst unit} [cell_units $block] {
  dict set ::placed_units [$inst getName] $unit
  set lane [column_of_unit $unit]
  if {$lane ne ""} {
    [dict get $groups $lane] addInst $inst
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set cell [$inst getBBox]
  dict for {lane box} $boxes {
    lassign $box x_min y_min x_max y_max
    if {[$cell xMin] >= $x_min && [$cell xMax] <= $x_max && [$cell yMin] >= $y_min && [$cell yMax] <= $y_max} {
      [dict get $groups $lane] addInst $inst
      break
    }
  }
}

dict for {lane group} $groups {
  lassign [dict get $boxes $lane] x_min y_min x_max y_max
  set area 0.0
  set movable 0
  foreach inst [$group getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($microns * $microns)}]
    incr movable
  }
  set region_area [expr {($x_max - $x_min) * ($y_max - $y_min) / ($microns * $microns)}]
  puts [format "column %d: %.3f %.3f %.3f %.3f um, %d cells, %.1f of %.1f um2 (%.1f %%)" $lane \
    [expr {$x_min / $microns}] [expr {$y_min / $microns}] [expr {$x_max / $microns}] [expr {$y_max / $microns}] \
    $movable $area $region_area [expr {100 * $area / $region_area}]]
}
