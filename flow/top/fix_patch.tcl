# Gate-level patches, applied the same way to the synthesized netlist (sta) and the routed database (openroad)
# A patch uses plain network edits and the lookups below, which stop the run on a pin that does not exist.

proc patch_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "patch: pin $pin_name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "patch: pin $pin_name has no net"
  }
  return [get_full_name $net]
}

# The loads of a net other than the scan path: a scan input, or a buffer or inverter that leads only to scan inputs,
# stays on the net, so that shift mode is unchanged.
proc patch_scan_only {pin} {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return 1
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
    return 0
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $outputs]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![patch_scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc patch_functional_loads {net_name} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![patch_scan_only $pin]} {
      lappend loads [get_full_name $pin]
    }
  }
  if {![llength $loads]} {
    error "patch: net $net_name has no functional load"
  }
  return $loads
}

# A cell that must stand beside another, rather than at the centre of its pins, names it here. Only the layout
# stage reads the list.
set ::patch_targets [dict create]
proc patch_near {cell reference} {
  if {[llength [get_cells -quiet $reference]] != 1} {
    error "patch: cell $reference not found"
  }
  dict set ::patch_targets $cell $reference
}

# A patch runs against a list of the cells before it, and every cell that it adds must then have each pin on a net,
# because connect_pin passes over a pin that it can't find. The names of the added cells are returned.
proc patch_apply {patch} {
  set before [dict create]
  foreach cell [get_cells *] {
    dict set before [get_full_name $cell] 1
  }
  uplevel #0 [list source $patch]

  set added {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $before $name]} {
      continue
    }
    lappend added $name
    # Yosys refuses a netlist in which a cell and a net share a name, so the proof could not read it.
    if {[llength [get_nets -quiet $name]]} {
      error "patch: added cell $name has the name of a net"
    }
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        error "patch: [get_full_name $pin] of the added cell is left unconnected"
      }
    }
  }
  puts "patch: [file tail $patch] added [llength $added] cells[expr {[llength $added] ? ": [join [lsort $added] {, }]" : ""}]"
  return $added
}
