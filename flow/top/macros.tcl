# Lanes in a row above the converter band, each with its kernel macro flush with its west edge and its history macro
# flush with its east edge, so that both macros' pin edges face the logic column over the lane's middle

source [file normalize [file dirname [info script]]/outline.tcl]
set outline [top_outline]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lane_width [dict get $outline lane_width]
set history_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / $microns}]

set west [expr {[$die xMin] / $microns + [dict get $outline edge]}]
set lane_y [expr {[$die yMin] / $microns + [dict get $outline band]}]
set macro_y [expr {[$die yMin] / $microns + [dict get $outline macro_y]}]
set pitch [dict get $outline pitch]

# placement by master
# Lane N and its macros are found by the index in their instance names (u_laneN, u_kernel_ramN, u_history_ramN).
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {qrd_lane fakeram_256x128 fakeram_256x64}} {
    continue
  }
  regexp {(\d+)} [$inst getName] -> index
  set lane_x [expr {$west + $index * $pitch}]
  switch $master {
    qrd_lane {
      place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0 -exact
    }
    fakeram_256x128 {
      place_macro -macro_name [$inst getName] -location [list $lane_x $macro_y] -orientation MY -exact
    }
    fakeram_256x64 {
      set history_x [expr {$lane_x + $lane_width - $history_width}]
      place_macro -macro_name [$inst getName] -location [list $history_x $macro_y] -orientation R0 -exact
    }
  }
  $inst setPlacementStatus FIRM
}

# SRAM halos
set halo [expr {round(1.08 * $microns)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# keep-outs
# Every SRAM pin stands on the edge that faces the lane's column, and the placer once packed the columns beside the
# kernel macros so tightly that detailed routing found no way into 33 of their pins. The channels between lanes and
# between macro stacks carry no logic at all. Both are kept free by cutting the rows there: a strip of TOP_PIN_STRIP
# along each SRAM pin edge, over the macro's height and halo, and each channel from the lanes' bottom edge to the
# macros' top edge. The hold buffers of the SRAM inputs then stand at the strip's far side. Placement blockages
# would keep the standard cells out as well, but the global placer charges every blockage of the die against each of
# its regions' own area (column_regions.tcl). The repeaters on scan_clk and scan_mode, the only nets that cross the
# lane row, stand in the strips along the die's west and east edges instead.
set keep_outs {}
set strip $::env(TOP_PIN_STRIP)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeram_256x64}} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set x_min [expr {[$box xMin] / $microns}]
  set x_max [expr {[$box xMax] / $microns}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set edge [list [expr {$x_min - $strip}] $x_min]
  } else {
    set edge [list $x_max [expr {$x_max + $strip}]]
  }
  lappend keep_outs [list {*}$edge [expr {[$box yMin] / $microns - 1.08}] [expr {[$box yMax] / $microns + 1.08}]]
}

set kernel_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / $microns}]
for {set index 1} {$index < 4} {incr index} {
  set right [expr {$west + $index * $pitch}]
  lappend keep_outs [list [expr {$right - [dict get $outline gap]}] $right $lane_y [expr {$macro_y + $kernel_height}]]
}

# Each row that a keep-out crosses is cut into the pieces around it, on whole sites.
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keep_out $keep_outs {
    lassign [lmap value $keep_out {expr {round($value * $microns)}}] left right bottom top
    if {$bottom < [$box yMax] && $top > [$box yMin] && $left < [$box xMax] && $right > [$box xMin]} {
      lappend spans [list $left $right]
    }
  }
  if {![llength $spans]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [$box xMin]
  set pieces {}
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    set sites [expr {($left - $start) / $site_width}]
    if {$sites > 0} {
      lappend pieces [list $start $sites]
    }
    set start [expr {max($start, [$box xMin] + int(ceil(double($right - [$box xMin]) / $site_width)) * $site_width)}]
  }
  foreach piece $pieces {
    lassign $piece x sites
    odb::dbRow_create $block "[$row getName]_[llength $pieces]_$x" $site $x [$box yMin] [$row getOrient] \
      [$row getDirection] $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
}
