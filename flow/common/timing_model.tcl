# Kit libraries and Liberty timing models, for the lane's own views and the hand-off views of both levels

# kit libraries of one corner, for every Vt that a block uses
proc read_kit_libraries {block corner} {
  set vts {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict set vts $vt 1
    }
  }
  set kit_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt [lsort [dict keys $vts]] {
    dict for {group date} $kit_libs {
      read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date
    }
  }
}

# model constraints
# write_timing_model counts a port's driving cell into every arc, so the driving cells are left out. In the
# functional model the scan enable is freed so that the model also holds the chains' arcs for shift at the next
# level up, while scan_mode stays held, because in test mode the reset synchronizers pass the reset pins straight to
# every flop. The shift model keeps both held at 1, as the shift constraints set them.
proc write_model_constraints {source_sdc model_sdc {mode func}} {
  set sdc [open $source_sdc]
  set kept {}
  set drivers 0
  set enables 0
  foreach line [split [read $sdc] \n] {
    if {[string match set_driving_cell* $line]} {
      incr drivers
    } elseif {$mode eq "func" && [regexp {^set_case_analysis \S+ \[get_ports \{?scan_en\}?\]$} $line]} {
      incr enables
    } else {
      lappend kept $line
    }
  }
  close $sdc
  set text [join $kept \n]
  set held [expr {$mode eq "func" ? {scan_mode 0} : {scan_mode 1 scan_en 1}}]
  set expected [expr {$drivers && $enables == ($mode eq "func")}]
  dict for {port value} $held {
    if {![regexp -line [format {^set_case_analysis %s \[get_ports \{?%s\}?\]$} $value $port] $text]} {
      set expected 0
    }
  }
  if {!$expected} {
    error "$source_sdc is not the $mode constraints that this script expects"
  }
  set sdc [open $model_sdc w]
  puts -nonewline $sdc $text
  close $sdc
}

# model
# The next level adds its own latency to the clock pins, so the model carries no source latency of its own.
proc write_model {library cell file} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $library -cell_name $cell $file
}

# input slew limit
# The kit allows 320 ps at a cell input. The lane's inputs reach their first cells over short wires of their own, so
# the lane's models ask the top for 250 ps at each input pin (ps), which the top's repair and sign-off then judge.
proc lane_input_slew {} {
  return 250
}

# write_timing_model gives a block's input pins no max_transition, so the level above would neither repair nor judge
# the slew that its wires bring to them. This gives every input pin of a written model the limit, in the model's time
# unit (ps), right after its direction. The supply pins, which write_timing_model writes as plain inputs, are left
# out.
proc limit_input_slew {block file limit} {
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName]
    }
  }
  set model [open $file]
  set lines [split [read $model] \n]
  close $model
  set kept {}
  set added 0
  set after_pin 0
  foreach text $lines {
    lappend kept $text
    if {[regexp {^\s*pin\("(.*)"\) \{$} $text -> name]} {
      set after_pin [expr {$name ni $supplies}]
      continue
    }
    if {$after_pin && [regexp {^(\s*)direction : input;$} $text -> indent]} {
      lappend kept "${indent}max_transition : $limit;"
      incr added
    }
    set after_pin 0
  }
  if {$added == 0 || [regexp {time_unit\s*:\s*"1ps"} [join $lines \n]] == 0} {
    error "$file has no input pin in ps to limit"
  }
  set model [open $file w]
  puts -nonewline $model [join $kept \n]
  close $model
  return $added
}
