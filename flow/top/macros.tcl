# Lanes in a row above the converter band, each with its kernel macro flush with its west edge and its history macro
# flush with its east edge, so that both macros' pin edges face the logic column over the lane's middle

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lane_master [[ord::get_db] findMaster qrd_lane]
set lane_width [expr {[$lane_master getWidth] / $microns}]
set lane_height [expr {[$lane_master getHeight] / $microns}]
set history_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / $microns}]

set west [expr {[$die xMin] / $microns + $::env(TOP_EDGE)}]
set lane_y [expr {[$die yMin] / $microns + $::env(TOP_SOUTH_BAND)}]
set macro_y [expr {$lane_y + $lane_height + $::env(TOP_MACRO_RISE)}]
set pitch [expr {$lane_width + $::env(TOP_LANE_GAP)}]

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
# A narrow halo keeps cells off the pins but leaves the column room for the hold buffers that the SRAM inputs need.
set halo [expr {round(1.08 * $microns)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# SRAM pin edges
# Every SRAM pin stands on the edge that faces the lane's column, and the inputs there need hold buffers. The placer
# packed the columns beside the kernel macros so tightly that detailed routing found no way into 33 of their pins,
# so global placement keeps a strip along each pin edge free. The blockage is soft, because the legalizer treats a
# partial one as hard and then fails the tap cells inside it, and the repair buffers may still use the strip.
set strip 5.0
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
  create_blockage -region [list [lindex $edge 0] [expr {[$box yMin] / $microns}] [lindex $edge 1] \
    [expr {[$box yMax] / $microns}]] -soft
}

# channels
# The channels between lanes and between macro stacks carry no logic. Soft blockages let the placer and the
# legalizer put logic into them, so every channel is blocked hard from the lanes' bottom edge to the macros' top edge.
# The repeaters on scan_clk and scan_mode, the only nets that cross the lane row, stand in the strips along the die's
# west and east edges instead.
set kernel_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / $microns}]
set channel_bottom $lane_y
set channel_top [expr {$macro_y + $kernel_height}]
set channels {}
for {set index 1} {$index < 4} {incr index} {
  set right [expr {$west + $index * $pitch}]
  set left [expr {$right - $::env(TOP_LANE_GAP)}]
  lappend channels [list [expr {round($left * $microns)}] [expr {round($right * $microns)}]]
  create_blockage -region [list $left $channel_bottom $right $channel_top]
}

# rows in the channels
# A hard blockage leaves its rows in place, and the end caps that tapcell puts on them then fail the placement
# check, so those rows are cut at the channels too.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($channel_bottom * $microns) || [$box yMin] >= round($channel_top * $microns)} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [$box xMin]
  set pieces {}
  foreach channel [concat $channels [list [list [$box xMax] [$box xMax]]]] {
    lassign $channel left right
    set sites [expr {($left - $start) / $site_width}]
    if {$sites > 0} {
      lappend pieces [list $start $sites]
    }
    set start [expr {$start + int(ceil(double($right - $start) / $site_width)) * $site_width}]
  }
  foreach piece $pieces {
    lassign $piece x sites
    odb::dbRow_create $block "[$row getName]_[llength $pieces]_$x" $site $x [$box yMin] [$row getOrient] \
      [$row getDirection] $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
}
