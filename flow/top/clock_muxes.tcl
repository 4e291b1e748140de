# Converter clock muxes, each in the band right under its lane's adc_clk pin, which keeps the adc tree short

set block [ord::get_db_block]
set core [$block getCoreArea]

proc overlaps_placed {block x y width height} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 1
    }
  }
  return 0
}

# Each goes in the highest row under its lane that reaches the pin, placed after the taps so that it can step past
# them.
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "qrd_lane"} {
    continue
  }
  regexp {(\d+)} [$lane getName] -> index
  set lane_bottom [[$lane getBBox] yMin]
  set pin [[$lane findITerm adc_clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set mux_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $lane_bottom && [$box xMin] <= $pin_x && [$box xMax] > $pin_x + 2000 &&
        ($mux_row eq "" || [$box yMin] > [[$mux_row getBBox] yMin])} {
      set mux_row $row
    }
  }
  set row_box [$mux_row getBBox]
  set site_width [[$mux_row getSite] getWidth]
  set x [expr {[$row_box xMin] + ($pin_x - [$row_box xMin]) / $site_width * $site_width}]
  foreach inst [$block getInsts] {
    if {![string match "u_clock_mux_adc$index.*" [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    while {[overlaps_placed $block $x [$row_box yMin] $width [$row_box dy]]} {
      set x [expr {$x + $site_width}]
    }
    $inst setOrient [$mux_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
}
