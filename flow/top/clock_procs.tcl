# Clock arrival procedures that the top's clock tree hook and its global-route balance share

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [arrival [get_full_name $pin]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {load_pin} {
  return [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load_pin]] \
    -filter "direction == output"]]]
}

proc get_iterm {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# scan_clk at the adc_clk pins
# In test mode scan_clk reaches an adc_clk pin at its mux's scan input plus the mux's delay. The constraints
# select the mux's functional input, so the mux's delay is taken from the converter clock there.
proc scan_adc_arrival {lane} {
  regexp {(\d+)$} $lane -> index
  set mux_delay [expr {[arrival $lane/adc_clk] - [arrival u_clock_mux_adc$index.u_mux/A1]}]
  return [expr {[arrival u_clock_mux_adc$index.u_mux/B1] + $mux_delay}]
}
