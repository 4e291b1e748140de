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

# A balanced binary tree of buffers over a list of load pins, built from the loads up: a pair of neighbouring loads
# shares a buffer midway between them, and so on up to one buffer on the loads' net, whose name it returns. The
# buffers stand at the height y, or midway between their loads where y is empty.
proc spine {name pins y cell} {
  set loads $pins
  set level 0
  while {[llength $loads] > 1} {
    set ordered [lsort -real -index 1 [lmap pin $loads {list $pin {*}[lmap value [pin_center [get_iterm $pin]] {microns $value}]}]]
    set next {}
    set index 0
    foreach {first second} $ordered {
      set group [list [lindex $first 0]]
      set xs [list [lindex $first 1]]
      set ys [list [lindex $first 2]]
      if {$second ne ""} {
        lappend group [lindex $second 0]
        lappend xs [lindex $second 1]
        lappend ys [lindex $second 2]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set location [list $x [expr {$y eq "" ? [tcl::mathop::+ {*}$ys] / [llength $ys] : $y}]]
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins [lindex $group 0]]]] \
        -load_pins $group -location $location -buffer_name clkspine_${name}_${level}_$index \
        -net_name core_clock_${name}_${level}_$index
      lappend next [driver_of [lindex $group 0]]/A
      incr index
    }
    set loads $next
    incr level
  }
  estimate_parasitics -placement
  return [lindex [split [lindex $loads 0] /] 0]
}

# register tree balance
# The clock tree hook and the global-route balance pad early subtrees of the register tree with these procedures.
# Each pad is named after ::balance_prefix and counted in ::balance_pads, and the registers' arrivals come from the
# last register_arrivals.
proc tree_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}

proc subtree_latest {inst} {
  set name [$inst getName]
  if {[dict exists $::balance_latest $name]} {
    return [dict get $::balance_latest $name]
  }
  set latest -1.0
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    lassign [tree_loads $net] buffers registers
    foreach iterm $registers {
      if {[dict exists $::balance_arrivals $iterm]} {
        set latest [expr {max($latest, [dict get $::balance_arrivals $iterm])}]
      }
    }
    foreach buffer $buffers {
      set latest [expr {max($latest, [subtree_latest $buffer])}]
    }
  }
  dict set ::balance_latest $name $latest
  return $latest
}

proc balance_pad {inst count} {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_pads
    insert_buffer -buffer_cell $::balance_pad_cell -net [get_full_name [get_nets -of_objects [get_pins $name/A]]] \
      -load_pins [list $name/A] -location [list [microns $x] [microns $y]] \
      -buffer_name ${::balance_prefix}_$::balance_pads -net_name ${::balance_prefix}_net_$::balance_pads
    lappend ::balance_inserted [driver_of $name/A]
  }
}

# One round over the subtrees below the given buffers, which share the delay already added above them.
proc balance_subtrees {buffers added} {
  foreach buffer $buffers {
    set latest [subtree_latest $buffer]
    if {$latest < 0} {
      continue
    }
    set gap [expr {$::balance_target - $latest - $added}]
    set count [expr {max(0, int(floor($gap / $::balance_step + $::balance_rounding)))}]
    balance_pad $buffer $count
    lassign [tree_loads [[$buffer findITerm Y] getNet]] below
    set below_added [expr {$added + $count * $::balance_step}]
    if {[llength $below]} {
      balance_registers [$buffer getName] $below_added
    }
    balance_subtrees $below $below_added
  }
}

# Registers on a net that also feeds tree buffers get pads of their own, ahead of them together.
proc balance_registers {driver added} {
  set net [get_nets -of_objects [get_pins $driver/Y]]
  set pins {}
  set latest -1.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $::balance_arrivals $iterm]} {
      lappend pins $pin
      set latest [expr {max($latest, [dict get $::balance_arrivals $iterm])}]
    }
  }
  if {![llength $pins]} {
    return
  }
  set gap [expr {$::balance_target - $latest - $added}]
  set count [expr {max(0, int(floor($gap / $::balance_step + $::balance_rounding)))}]
  lassign [[[ord::get_db_block] findInst $driver] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_pads
    insert_buffer -buffer_cell $::balance_pad_cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
      -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name ${::balance_prefix}_$::balance_pads -net_name ${::balance_prefix}_net_$::balance_pads
    lappend ::balance_inserted [get_full_name [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
  }
}

proc register_arrivals {roots} {
  set ::balance_arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set ::balance_arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set ::balance_latest {}
  set arrivals {}
  foreach root $roots {
    subtree_latest $root
  }
  # the registers that the register tree reaches
  foreach root $roots {
    lappend arrivals {*}[tree_arrivals $root]
  }
  return [lsort -real $arrivals]
}

proc tree_arrivals {inst} {
  set arrivals {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lassign [tree_loads $net] buffers registers
  foreach iterm $registers {
    if {[dict exists $::balance_arrivals $iterm]} {
      lappend arrivals [dict get $::balance_arrivals $iterm]
    }
  }
  foreach buffer $buffers {
    lappend arrivals {*}[tree_arrivals $buffer]
  }
  return $arrivals
}

proc spread_line {label arrivals} {
  set count [llength $arrivals]
  return [format "%s: %d registers, %.1f to %.1f ps, mean %.1f, 5%% at %.1f, 95%% at %.1f" $label $count \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
    [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count * 19 / 20}]]]
}
