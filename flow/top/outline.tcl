# Top outline from the lane's abstract: lane row, channels and macro rise, shared by the floorplan scripts

# The lane's pins stand on its own 48 nm M5 tracks, which meet the top's only where the lane's x origin is a multiple
# of the M5 pitch, and its rows need the origin on the site grid as well. Every lane origin is therefore kept on the
# least common multiple of the two (0.432 um in ASAP7). The edge strips are the widest such step within the channel
# limit, and the lane gap the widest one that keeps the pitch from lane to lane on the grid.
proc lcm {a b} {
  set product [expr {$a * $b}]
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$product / $a}]
}

proc top_outline {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set microns [$tech getDbUnitsPerMicron]
  set lane [$db findMaster qrd_lane]
  set kernel [$db findMaster fakeram_256x128]
  if {$lane eq "NULL"} {
    error "qrd_lane has no abstract yet: build the lane's views first"
  }
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  set grid [lcm [[$tech findLayer M5] getPitch] [$site getWidth]]
  set limit [expr {round($::env(TOP_CHANNEL_LIMIT) * $microns)}]
  set lane_width [$lane getWidth]
  set lane_height [$lane getHeight]

  set edge [expr {$limit / $grid * $grid}]
  set pitch [expr {($lane_width + $limit) / $grid * $grid}]
  set gap [expr {$pitch - $lane_width}]

  # The SRAM pins are M4 shapes whose centres lie on the top's M4 tracks only when the macro's y origin is a
  # multiple of the M4 pitch, so the rise above the lane is the least one from TOP_MACRO_RISE that gets there.
  set band [expr {round($::env(TOP_SOUTH_BAND) * $microns)}]
  set track [[$tech findLayer M4] getPitch]
  set least [expr {$band + $lane_height + round($::env(TOP_MACRO_RISE) * $microns)}]
  set macro_y [expr {($least + $track - 1) / $track * $track}]
  set rise [expr {$macro_y - $band - $lane_height}]

  set width [expr {2 * $edge + 4 * $lane_width + 3 * $gap}]
  set height [expr {$macro_y + [$kernel getHeight] + round($::env(TOP_NORTH_MARGIN) * $microns)}]
  set outline [dict create grid $grid lane_width $lane_width lane_height $lane_height edge $edge gap $gap \
    pitch $pitch band $band rise $rise macro_y $macro_y width $width height $height]
  return [dict map {key value} $outline {expr {$value / double($microns)}}]
}
