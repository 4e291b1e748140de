# Lane pins on M5: the converter bus on the south edge, the kernel data in the middle third of the north edge and
# every other pin in the outer thirds of the north edge. Pins are spread evenly over their span in the order given.

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $microns}]
set die_height [expr {[$die dy] / $microns}]
set third [expr {$die_width / 3}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { utl::error FLW 910 "No port matches $pattern." }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc spread {names y left right} {
  set step [expr {($right - $left) / [llength $names]}]
  set x [expr {$left + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# south edge
# The clock and reset sit in the middle of the converter bus, over the capture register.
set south [concat [lrange [ports adc_data*] 0 23] [ports adc_clk adc_rst_n] [lrange [ports adc_data*] 24 end]]
spread $south 0 [expr {0.15 * $die_width}] [expr {0.85 * $die_width}]

# north edge, middle third
spread [ports kernel_data*] $die_height $third [expr {2 * $third}]

# north edge, west third
# Configuration on the outside, then clock, reset and control next to the kernel data they go with.
set west [ports cfg_wdata* cfg_addr* cfg_valid cfg_write cfg_rvalid cfg_rdata* \
  core_rst_n core_clk ctl_arm ctl_valid ctl_first ctl_last]
spread $west $die_height 1.0 [expr {$third - 0.5}]

# north edge, east third
set east [ports res_valid res_status res_outcome* res_score* scan_en scan_mode scan_in* scan_out*]
spread $east $die_height [expr {2 * $third + 0.5}] [expr {$die_width - 1.0}]

# every pin placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 911 "Port [$bterm getName] has no pin."
  }
}
