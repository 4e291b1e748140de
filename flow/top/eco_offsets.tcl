# SRAM clock offsets of the routed top brought to the offset schedule, on its routed database
# openroad -threads 4 -exit flow/top/eco_offsets.tcl, with the variables that flow/top/eco.mk passes

set eco_flow [file dirname [file normalize [info script]]]
set eco_work $::env(ECO_WORK)
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_work $eco_results
set eco_started [clock seconds]

# schedule (ps)
# Planned values of the offset schedule, at each corner. They are never taken from a built figure.
set plan {SS 100.0 FF 55.0}
set tolerance 20.0
set largest 150.0
# A change is chosen only if its predicted offsets keep this much of the tolerance in hand, since the wires of a
# rerouted branch move the result by a few ps.
set prediction_margin 5.0
set max_passes $::env(ECO_PASSES)
# ECO_METAL 1 lets a pass add, remove, resize and move cells and reroute their nets; 0 keeps every wire and only
# swaps Vt flavours, which share one layout.
set metal $::env(ECO_METAL)

# the tree's own buffer
set tree_buffer BUFx12_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# routing settings of the flow's global and detailed route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set report [open $eco_results/eco_offsets.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}
note "qrd_top SRAM clock offsets ECO on [file normalize $::env(ECO_BASE_ODB)]"
note "plan [dict get $plan SS] ps early at SS and [dict get $plan FF] ps at FF, within $tolerance ps, at most $largest ps"

# measurement
# One openroad session a corner reads the database and the SPEF, as the flat offset script reads one corner a
# session, and both run side by side.
proc measure {label odb spefs} {
  global eco_flow eco_work measured
  array unset measured
  set jobs {}
  foreach corner {SS FF} {
    set out $eco_work/${label}_$corner
    file delete $out.tcl
    lappend jobs "ECO_CORNER=$corner ECO_DB=$odb ECO_SPEF=[dict get $spefs $corner] ECO_MEASURED=$out.tcl\
      openroad -threads 2 -no_splash -exit $eco_flow/eco_measure.tcl > $out.log 2>&1"
  }
  exec sh -c "[join $jobs { & }] & wait"
  foreach corner {SS FF} {
    set out $eco_work/${label}_$corner.tcl
    if {![file exists $out]} {
      error "the $corner measurement of $label wrote nothing (see $eco_work/${label}_$corner.log)"
    }
    source $out
  }
}

# Extraction runs in a session of its own on the written database, so that the routed wires of the working
# session stay exactly as detailed routing left them.
proc extract {label odb} {
  global eco_flow eco_work
  set spef $eco_work/$label.spef
  file delete $spef
  exec sh -c "ECO_DB=$odb ECO_SPEF=$spef openroad -threads 4 -no_splash -exit $eco_flow/eco_extract.tcl\
    > $eco_work/${label}_extract.log 2>&1"
  if {![file exists $spef]} {
    error "extraction of $label wrote no SPEF (see $eco_work/${label}_extract.log)"
  }
  return [dict create SS $spef FF $spef]
}

proc offsets {} {
  global measured
  set found {}
  foreach corner {SS FF} {
    foreach entry [dict get $measured($corner) rams] {
      dict set found [dict get $entry ram] $corner [dict get $entry offset]
    }
  }
  return $found
}

proc misses {found} {
  global plan tolerance largest
  set missed 0
  dict for {ram corners} $found {
    dict for {corner offset} $corners {
      if {abs($offset - [dict get $plan $corner]) > $tolerance || abs($offset) > $largest} {
        incr missed
      }
    }
  }
  return $missed
}

proc table {label found} {
  global plan tolerance
  note ""
  note "$label"
  note [format "  %-22s %9s %9s  %s" "SRAM clock pin" "SS (ps)" "FF (ps)" "within plan"]
  dict for {ram corners} $found {
    set within {}
    foreach corner {SS FF} {
      if {abs([dict get $corners $corner] - [dict get $plan $corner]) <= $tolerance} {
        lappend within $corner
      }
    }
    note [format "  %-22s %9.1f %9.1f  %s" $ram/clk [dict get $corners SS] [dict get $corners FF] \
      [expr {[llength $within] ? [join $within " and "] : "neither"}]]
  }
  note [format "  %d of 16 offsets outside the plan" [misses $found]]
}

# first measurement
# A given SPEF for each corner (sign-off's) is measured first, and the database's own extraction always.
if {[info exists ::env(ECO_SPEF_SS)] && $::env(ECO_SPEF_SS) ne ""} {
  measure given $::env(ECO_BASE_ODB) [dict create SS $::env(ECO_SPEF_SS) FF $::env(ECO_SPEF_FF)]
  table "before, with the given SPEF" [offsets]
}
measure pass0 $::env(ECO_BASE_ODB) [extract pass0 $::env(ECO_BASE_ODB)]
table "before, extracted here" [offsets]

# choice of change
# Each SRAM's pads can be added or removed (each worth the mean measured pad delay at each corner), the pad next to
# its gate resized, and its gate resized, with the offset changes that the measurement sessions found for each size.
# The combination with the smallest worst error at the two corners is taken, a changed gate costing 5 ps because
# its enable and scan enable pins are rewired, and a larger gate loads the scan enable net further.
proc pad_delays {entry} {
  set pads [dict get $entry pads]
  if {![llength $pads]} {
    return 0.0
  }
  set total 0.0
  foreach pad $pads {
    set total [expr {$total + [lindex $pad 3] - [lindex $pad 2]}]
  }
  return [expr {$total / [llength $pads]}]
}

proc choose {ram} {
  global measured plan
  foreach corner {SS FF} {
    set entry($corner) [lsearch -inline -index 1 [dict get $measured($corner) rams] $ram]
    foreach field {offset trials} {
      set ${field}($corner) [dict get $entry($corner) $field]
    }
    set step($corner) [pad_delays $entry($corner)]
  }
  set pads [llength [dict get $entry(SS) pads]]
  set best {}
  for {set added -3} {$added <= 3} {incr added} {
    if {$pads + $added < 0 || ($added != 0 && $step(SS) == 0.0)} {
      continue
    }
    set pad_sizes [expr {$pads + $added > 0 ? [dict keys [dict get $trials(SS) pad]] : {{}}}]
    foreach pad_size $pad_sizes {
      foreach gate_size [dict keys [dict get $trials(SS) gate]] {
        set worst 0.0
        set predicted {}
        foreach corner {SS FF} {
          set value [expr {$offset($corner) - $added * $step($corner)}]
          if {$pad_size ne ""} {
            set value [expr {$value + [dict get $trials($corner) pad $pad_size]}]
          }
          set value [expr {$value + [dict get $trials($corner) gate $gate_size]}]
          dict set predicted $corner $value
          set worst [expr {max($worst, abs($value - [dict get $plan $corner]))}]
        }
        set gate_changed [expr {"${gate_size}_ASAP7_75t_L" ne [dict get $entry(SS) gate_cell]}]
        set cost [expr {$worst + 5.0 * $gate_changed + 0.1 * abs($added)}]
        if {![llength $best] || $cost < [dict get $best cost]} {
          set best [dict create cost $cost worst $worst added $added pad_size $pad_size gate_size $gate_size \
            predicted $predicted]
        }
      }
    }
  }
  return $best
}

# wire deficit
# Wire delay is the same at both corners, cell delay is about 0.55 times as long at FF. A branch with less wire
# than the register tree must make up the difference with cells, so its offset at FF stays high when it is right at
# SS. The deficit is the register paths' mean wire delay less the branch's, taken at SS.
proc wire_deficit {ram} {
  global measured
  set entry [lsearch -inline -index 1 [dict get $measured(SS) rams] $ram]
  return [expr {[dict get $measured(SS) register_wire] - [dict get $entry wire]}]
}

# edits
proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc touch {inst} {
  global touched
  set touched([$inst getName]) $inst
}

proc remove_pad {name} {
  global block touched_nets
  set inst [$block findInst $name]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  lappend touched_nets $in
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc add_pad {load_iterm master} {
  global block pad_index
  set net [$load_iterm getNet]
  while {[$block findInst clkpad_eco_$pad_index] ne "NULL"} {
    incr pad_index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkpad_eco_$pad_index]
  set out [odb::dbNet_create $block clkpad_eco_net_$pad_index]
  $out setSigType CLOCK
  set box [$load_iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  $load_iterm disconnect
  $load_iterm connect $out
  [$inst findITerm Y] connect $out
  touch $inst
  return $inst
}

proc resize {name master} {
  global block
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    touch $inst
  }
}

# A pad moved this far from its gate gives two nets of that length, each with about r*c*L*L/2 of wire delay. The
# length is taken for M4, the lowest clock layer.
proc detour_length {deficit} {
  set rc [expr {0.0203 * 0.189}]
  return [expr {min(120.0, sqrt(max($deficit, 0.0) / $rc))}]
}

# The spot must lie in the core and clear of every block and SRAM with its halo (1.08 um), since detailed
# placement only moves a cell to the nearest legal site.
proc free_spot {x y} {
  global block microns
  set core [$block getCoreArea]
  set margin [expr {round(1.2 * $microns)}]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || \
      $y > [$core yMax] - $margin} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && \
        $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

proc move_away {inst length} {
  global microns
  lassign [$inst getLocation] x y
  set step [expr {round($length * $microns)}]
  foreach {dx dy} [list 0 $step 0 -$step $step 0 -$step 0] {
    if {[free_spot [expr {$x + $dx}] [expr {$y + $dy}]]} {
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      touch $inst
      return [list $dx $dy]
    }
  }
  return {}
}

# One SRAM's change: pads first, then sizes. In the matched form every pad becomes the tree's buffer and the pad
# next to the gate stands a detour away, so that the branch has the tree's mix of cell and wire delay.
proc change_branch {ram choice match} {
  global matched
  global block measured tree_buffer pad_buffer
  set entry [lsearch -inline -index 1 [dict get $measured(SS) rams] $ram]
  set gate [$block findInst [dict get $entry gate]]
  set pads [lmap pad [dict get $entry pads] {lindex $pad 0}]
  set master [expr {$match ? $tree_buffer : $pad_buffer}]
  if {[llength $pads]} {
    set master [expr {$match ? $tree_buffer : [lindex [dict get $entry pads] end 1]}]
  }
  set added [dict get $choice added]
  while {$added < 0} {
    remove_pad [lindex $pads end]
    set pads [lrange $pads 0 end-1]
    incr added
  }
  while {$added > 0} {
    set pad [add_pad [$gate findITerm CLK] $master]
    lappend pads [$pad getName]
    incr added -1
  }
  if {$match} {
    foreach pad $pads {
      resize $pad $tree_buffer
    }
    if {[llength $pads]} {
      set length [detour_length [wire_deficit $ram]]
      set moved [move_away [$block findInst [lindex $pads end]] $length]
      if {![llength $moved]} {
        set matched [lsearch -all -inline -not -exact $matched $ram]
      }
      note [format "    %s: pads are now %s, %s moved by %s um for a wire deficit of %.1f ps" $ram $tree_buffer \
        [lindex $pads end] [expr {[llength $moved] ? [lmap value $moved {expr {$value / 1000.0}}] : "nothing (no free spot)"}] \
        [wire_deficit $ram]]
    }
  } else {
    if {[dict get $choice pad_size] ne "" && [llength $pads]} {
      resize [lindex $pads end] [dict get $choice pad_size]_ASAP7_75t_L
    }
    resize [$gate getName] [dict get $choice gate_size]_ASAP7_75t_L
  }
}

# ECO route
# The fillers come out, unchanged cells are locked while detailed placement legalizes the new, resized and moved
# ones, and every net on a touched cell loses its wires so that global and detailed routing lay them again.
proc reroute {label} {
  global block touched touched_nets eco_work
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists touched([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach net $touched_nets {
    dict set nets [$net getName] $net
  }
  foreach {name inst} [array get touched] {
    foreach net [inst_nets $inst] {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "  $label: [array size touched] cells changed or moved, [dict size $nets] nets rerouted"
  global_route -end_incremental -congestion_report_file $eco_work/${label}_congestion.rpt
  set bare 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr bare
    }
  }
  note "  $label: $bare nets without wires go to detailed routing"
  set started [clock seconds]
  detailed_route -output_drc $eco_work/${label}_drc.rpt -output_maze $eco_work/${label}_maze.log -verbose 1
  set violations [drc_count $eco_work/${label}_drc.rpt]
  note "  $label: detailed route [expr {[clock seconds] - $started}] s, $violations violations"
  set antennas [check_antennas]
  if {$antennas} {
    if {[catch {repair_antennas} message]} {
      note "  $label: repair_antennas stopped: $message"
    }
    detailed_route -output_drc $eco_work/${label}_drc.rpt -output_maze $eco_work/${label}_maze.log -verbose 1
    set violations [drc_count $eco_work/${label}_drc.rpt]
    note "  $label: $antennas antenna nets repaired, then $violations violations"
  }
  filler_placement $::fillers
  check_placement
  global_connect
  return $violations
}

proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# The fillers that the flow placed are placed again after each change.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}
note "fillers: $fillers"

# Vt swaps
# In the stage's first form a branch is only slowed: the first k cells of its chain (the gate, then the pads from the
# gate back) become RVT, with the k whose measured offsets come closest to the plan at both corners. The wires stay
# as detailed routing left them, so a pass needs no routing, only a new extraction and measurement.
proc choose_vt {ram} {
  global measured plan
  foreach corner {SS FF} {
    set entry($corner) [lsearch -inline -index 1 [dict get $measured($corner) rams] $ram]
    set trials($corner) [dict get $entry($corner) trials vt]
  }
  set best {}
  dict for {swapped change} $trials(SS) {
    set worst 0.0
    set predicted {}
    foreach corner {SS FF} {
      set value [expr {[dict get $entry($corner) offset] + [dict get $trials($corner) $swapped]}]
      dict set predicted $corner $value
      set worst [expr {max($worst, abs($value - [dict get $plan $corner]))}]
    }
    if {![llength $best] || $worst < [dict get $best worst] - 0.5} {
      set best [dict create swapped $swapped worst $worst predicted $predicted \
        cells [lrange [dict get $entry(SS) chain] 0 [expr {$swapped - 1}]]]
    }
  }
  return $best
}

# passes
set pad_index 1
set matched {}
set violations 0
for {set pass 1} {$pass <= $max_passes && !$metal} {incr pass} {
  set found [offsets]
  set swaps 0
  note ""
  note "pass $pass, Vt swaps"
  foreach ram [dict keys $found] {
    set ss [dict get $found $ram SS]
    set ff [dict get $found $ram FF]
    if {abs($ss - [dict get $plan SS]) <= $tolerance - $prediction_margin && \
        abs($ff - [dict get $plan FF]) <= $tolerance - $prediction_margin} {
      continue
    }
    set choice [choose_vt $ram]
    set cells {}
    foreach name [dict get $choice cells] {
      set inst [$block findInst $name]
      if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        lappend cells $inst
      }
    }
    if {![llength $cells]} {
      note [format "  %s: %.1f / %.1f ps, no swap brings it nearer the plan" $ram $ss $ff]
      continue
    }
    foreach inst $cells {
      $inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$inst getMaster] getName]]]
      incr swaps
    }
    note [format "  %s: %.1f / %.1f ps, %s to RVT, predicted %.1f / %.1f ps" $ram $ss $ff \
      [join [lmap inst $cells {$inst getName}] ", "] [dict get $choice predicted SS] [dict get $choice predicted FF]]
  }
  if {!$swaps} {
    note "  no SRAM needs a swap"
    break
  }
  write_db $eco_work/pass$pass.odb
  measure pass$pass $eco_work/pass$pass.odb [extract pass$pass $eco_work/pass$pass.odb]
  table "after pass $pass" [offsets]
}

for {set pass 1} {$pass <= $max_passes && $metal} {incr pass} {
  set found [offsets]
  set choices {}
  foreach ram [dict keys $found] {
    set choice [choose $ram]
    set match [expr {[dict get $choice worst] > $::tolerance - $::prediction_margin && $ram ni $matched}]
    set ss [dict get $found $ram SS]
    set ff [dict get $found $ram FF]
    set within [expr {abs($ss - [dict get $plan SS]) <= $tolerance - $prediction_margin && \
      abs($ff - [dict get $plan FF]) <= $tolerance - $prediction_margin}]
    if {$within && !$match} {
      continue
    }
    if {$match} {
      # In the matched form the pad count is set for SS alone: each tree buffer is worth about the mean pad's
      # delay, and the detour's wire comes off the offset at both corners.
      set deficit [expr {max(0.0, [wire_deficit $ram])}]
      set entry [lsearch -inline -index 1 [dict get $measured(SS) rams] $ram]
      set step [expr {[pad_delays $entry] > 0 ? [pad_delays $entry] : 24.0}]
      set added [expr {round(($ss - $deficit - [dict get $plan SS]) / $step)}]
      set added [expr {max($added, -[llength [dict get $entry pads]] + 1)}]
      set choice [dict create added $added pad_size "" gate_size "" worst [dict get $choice worst]]
      lappend matched $ram
    } elseif {[dict get $choice added] == 0 && [dict get $choice pad_size] eq "" && \
        "[dict get $choice gate_size]_ASAP7_75t_L" eq [dict get [lsearch -inline -index 1 [dict get $measured(SS) rams] $ram] gate_cell]} {
      continue
    }
    dict set choices $ram [list $choice $match]
  }
  if {![dict size $choices]} {
    note ""
    note "pass $pass: no SRAM needs a change"
    break
  }

  note ""
  note "pass $pass"
  remove_fillers
  global_route -start_incremental
  array unset touched
  set touched_nets {}
  dict for {ram item} $choices {
    lassign $item choice match
    if {$match} {
      note [format "  %s: matched branch, %+d pads" $ram [dict get $choice added]]
    } else {
      note [format "  %s: %+d pads, last pad %s, gate %s, predicted %.1f / %.1f ps" $ram [dict get $choice added] \
        [expr {[dict get $choice pad_size] eq "" ? "-" : [dict get $choice pad_size]}] [dict get $choice gate_size] \
        [dict get $choice predicted SS] [dict get $choice predicted FF]]
    }
    change_branch $ram $choice $match
  }
  set violations [reroute pass$pass]

  # Further setup, hold and slew repairs of this stage go here, ahead of the extraction that judges the pass.

  write_db $eco_work/pass$pass.odb
  measure pass$pass $eco_work/pass$pass.odb [extract pass$pass $eco_work/pass$pass.odb]
  table "after pass $pass" [offsets]
}

# result
# The stage's database is the flow's 6_1_fill of the ECO variant, so that the flow's final report writes
# 6_final.odb, .def, .v and .spef from it and do-gds streams it.
write_db $eco_results/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $eco_results/6_1_fill.sdc
file copy -force $::env(ECO_BASE_SDC) $eco_results/6_final.sdc
set missed [misses [offsets]]
note ""
note "[expr {$missed ? "FAIL" : "PASS"}] $missed of 16 offsets outside the plan, [expr {$metal ? \
  "last detailed route $violations violations" : "Vt swaps on the routed wires, no routing"}],\
  [expr {([clock seconds] - $eco_started) / 60}] min"
close $report
if {$violations} {
  exit 1
}
