# Clock latency of qrd_top from each clock pin to the registers, the lanes' own included, in flat timing

# flat design under the model's constraints
source [file join [file dirname [info script]] .. common timing_model.tcl]
set mode $::env(HANDOFF_MODE)
write_model_constraints $::env(HANDOFF_SDC) $::env(HANDOFF_MODEL_SDC) $mode
set ::env(FLAT_MODE) $mode
set ::env(FLAT_CORNER) $::env(HANDOFF_CORNER)
set ::env(FLAT_SDC) $::env(HANDOFF_MODEL_SDC)
source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]

# nominal delays
# write_timing_model gives its clock tree arcs without the derates and without source latency, so the flat
# latency is taken the same way.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# arrivals of each clock
# Every register and SRAM clock pin that the clock reaches under the constraints counts, by its rising and its
# falling arrival as report_clock_latency takes them. The loads of the lanes' clock pins are kept apart: they
# stand for the lane pins at which the model's own clock tree arcs stop.
proc group_row {pin group entries} {
  if {![llength $entries]} {
    return [join [list $pin $group 0 - - - -] \t]
  }
  set row [list $pin $group [llength $entries]]
  foreach side {min max} {
    foreach edge {rise fall} {
      set values [lmap entry $entries {dict get $entry ${side}_$edge}]
      lappend row [format %.4f [tcl::mathfunc::$side {*}$values]]
    }
  }
  return [join $row \t]
}

# An arrival counts from the source edge of the same direction, so the falling edge's time is taken off it.
proc pin_arrivals {pin edges} {
  set arrival {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $time]} {
        error "no $side $edge clock arrival at [get_full_name $pin]"
      }
      dict set arrival ${side}_$edge [expr {$time - [dict get $edges $edge]}]
    }
  }
  return $arrival
}

set rows [list [join {pin group pins min_rise min_fall max_rise max_fall} \t]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "$name has [llength $sources] sources"
  }
  set pin [get_full_name [lindex $sources 0]]
  set edges [lmap time [$clock waveform] {sta::time_sta_ui $time}]
  set edges [dict create rise [lindex $edges 0] fall [lindex $edges 1]]
  set top {}
  set lanes {}
  foreach register [all_registers -clock $clock -clock_pins] {
    if {$name ni [lmap arriving [get_property $register clocks] {get_name $arriving}]} {
      continue
    }
    if {[string match u_lane*/* [get_full_name $register]]} {
      lappend lanes [pin_arrivals $register $edges]
    } else {
      lappend top [pin_arrivals $register $edges]
    }
  }
  set lane_pins {}
  foreach lane $flat_lanes {
    foreach port {core_clk adc_clk} {
      foreach load [get_pins -quiet -of_objects [get_nets $lane/$port] -filter "direction == input"] {
        if {![get_property $load is_hierarchical]
            && $name in [lmap arriving [get_property $load clocks] {get_name $arriving}]} {
          lappend lane_pins [pin_arrivals $load $edges]
        }
      }
    }
  }
  if {![llength $top] && ![llength $lanes]} {
    error "$name reaches no register"
  }
  lappend rows [group_row $pin registers [concat $top $lanes]]
  lappend rows [group_row $pin top $top]
  lappend rows [group_row $pin lanes $lanes]
  lappend rows [group_row $pin lane_pins $lane_pins]
  lappend rows [group_row $pin top_and_lane_pins [concat $top $lane_pins]]
}

set table [open $::env(HANDOFF_LATENCY) w]
puts $table [join $rows \n]
close $table
puts [join $rows \n]
