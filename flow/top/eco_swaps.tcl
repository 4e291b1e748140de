# Setup and hold of the routed top brought to their targets by Vt swaps on the routed wires, after the SRAM offset
# step
# openroad -threads 4 -exit flow/top/eco_swaps.tcl, with the variables that flow/top/eco.mk passes
#
# Each pass extracts the database and times it in four sessions side by side (setup at SS and hold at FF, in the
# functional and shift modes, one corner and one mode a session as sign-off times them). Setup passes come first:
# they swap to LVT the RVT cells that the worst paths of the endpoints under the setup target share, a cell on the
# worst paths of at least half as many of those endpoints as the most shared one. Hold passes follow and swap to RVT
# the LVT cells that the worst hold paths under the hold target share, by the same rule. LVT and RVT cells of one
# function share one layout, so the wires stay as detailed routing left them. A pass that takes the other check
# under its target, where it was not under it before, or further under it, is undone and ends its phase.

set eco_flow [file dirname [file normalize [info script]]]
set eco_work $::env(ECO_WORK)/swaps
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_work
set eco_started [clock seconds]

# targets (ps)
set setup_target 15.0
set hold_target 5.0
set max_passes $::env(ECO_SWAP_PASSES)
set odb $eco_results/6_1_fill.odb

read_db $odb
set block [ord::get_db_block]

set report [open $eco_results/eco_swaps.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}
note "qrd_top setup and hold ECO by Vt swaps on [file normalize $odb]"
note "targets: setup $setup_target ps at SS and hold $hold_target ps at FF, in the functional and shift modes"

proc extract {label odb} {
  global eco_flow eco_work
  set spef $eco_work/$label.spef
  file delete $spef
  exec sh -c "ECO_DB=$odb ECO_SPEF=$spef openroad -threads 4 -no_splash -exit $eco_flow/eco_extract.tcl\
    > $eco_work/${label}_extract.log 2>&1"
  if {![file exists $spef]} {
    error "extraction of $label wrote no SPEF (see $eco_work/${label}_extract.log)"
  }
  return $spef
}

set checks {SS func max SS shift max FF func min FF shift min}

proc measure {label odb} {
  global eco_flow eco_work timing checks setup_target hold_target
  array unset timing
  set spef [extract $label $odb]
  set jobs {}
  foreach {corner mode check} $checks {
    set out $eco_work/${label}_${corner}_${mode}_$check
    file delete $out.tcl
    set target [expr {$check eq "max" ? $setup_target : $hold_target}]
    lappend jobs "ECO_CORNER=$corner ECO_MODE=$mode ECO_CHECK=$check ECO_TARGET=$target ECO_DB=$odb\
      ECO_SPEF=$spef ECO_TIMING=$out.tcl openroad -threads 1 -no_splash -exit $eco_flow/eco_timing.tcl > $out.log 2>&1"
  }
  exec sh -c "[join $jobs { & }] & wait"
  foreach {corner mode check} $checks {
    set out $eco_work/${label}_${corner}_${mode}_$check.tcl
    if {![file exists $out]} {
      error "the $corner $mode $check timing of $label wrote nothing (see [file rootname $out].log)"
    }
    source $out
  }
}

proc table {label} {
  global timing checks
  note ""
  note $label
  foreach {corner mode check} $checks {
    set entry $timing($corner,$mode,$check)
    note [format "  %-6s at %s, %-5s worst %8s ps, %d endpoints under the target" \
      [dict get {max setup min hold} $check] $corner $mode [dict get $entry worst] [llength [dict get $entry below]]]
  }
}

# The checks of one kind: setup at SS or hold at FF, over both modes.
proc check_key {kind mode} {
  return [format [dict get {setup SS,%s,max hold FF,%s,min} $kind] $mode]
}

proc worst {kind} {
  global timing
  set found ""
  foreach mode {func shift} {
    set value [dict get $timing([check_key $kind $mode]) worst]
    if {$value ne "none" && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc ends_under {kind} {
  global timing
  set ends {}
  foreach mode {func shift} {
    lappend ends {*}[dict get $timing([check_key $kind $mode]) below]
  }
  return $ends
}

# choice: cells of one Vt by how many endpoints' worst paths they lie on
proc choose {ends vt} {
  set counts [dict create]
  foreach item $ends {
    lassign $item endpoint slack cells
    foreach cell [lsort -unique -index 0 $cells] {
      lassign $cell name master
      if {[string match *_ASAP7_75t_$vt $master]} {
        dict incr counts $name
      }
    }
  }
  if {![dict size $counts]} {
    return {}
  }
  set most [tcl::mathfunc::max {*}[dict values $counts]]
  set chosen {}
  dict for {name count} $counts {
    if {2 * $count >= $most} {
      lappend chosen $name
    }
  }
  return [lsort $chosen]
}

proc swap {names from to} {
  global block
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cell $name not found"
    }
    set master [[$inst getMaster] getName]
    set other [string map [list _ASAP7_75t_$from _ASAP7_75t_$to] $master]
    $inst swapMaster [[ord::get_db] findMaster $other]
  }
}

# passes
# phase: what it repairs, the Vt swapped from and to, and the check that it must not spoil
set phases {
  setup {from R to L target setup_target other_name hold other_target hold_target}
  hold {from L to R target hold_target other_name setup other_target setup_target}
}
measure pass0 $odb
table "before"
set swapped {setup {} hold {}}
set label 0
dict for {phase settings} $phases {
  dict with settings {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set found [ends_under $phase]
    if {![llength $found]} {
      note ""
      note "$phase pass $pass: no endpoint under the $phase target"
      break
    }
    # A cell that the other phase swapped stays as it is, so that the phases never undo each other.
    set chosen {}
    foreach name [choose $found $from] {
      if {$name ni [dict get $swapped setup] && $name ni [dict get $swapped hold]} {
        lappend chosen $name
      }
    }
    if {![llength $chosen]} {
      note ""
      note "$phase pass $pass: [llength $found] endpoints under the $phase target, and no cell of that Vt on their\
        paths"
      break
    }
    set other_before [worst $other_name]
    set worst [lindex [lsort -real -index 1 $found] 0]
    note ""
    note "$phase pass $pass: [llength $found] endpoints under the $phase target, worst [lindex $worst 1] ps at\
      [lindex $worst 0]; [llength $chosen] cells to [dict get {L LVT R RVT} $to]:\
      [join [lrange $chosen 0 11] {, }][expr {[llength $chosen] > 12 ? ", ..." : ""}]"
    swap $chosen $from $to
    incr label
    write_db $eco_work/pass$label.odb
    measure pass$label $eco_work/pass$label.odb
    table "after $phase pass $pass"
    set other_after [worst $other_name]
    set limit [set $other_target]
    if {$other_after ne "" && $other_after < $limit && ($other_before eq "" || $other_after < $other_before)} {
      note "  $phase pass $pass takes $other_name from $other_before to $other_after ps, under its target: undone"
      swap $chosen $to $from
      incr label
      write_db $eco_work/pass$label.odb
      measure pass$label $eco_work/pass$label.odb
      table "after undoing $phase pass $pass"
      break
    }
    dict lappend swapped $phase {*}$chosen
  }
}

# result
write_db $odb
set setup_left [llength [ends_under setup]]
set hold_left [llength [ends_under hold]]
note ""
note "[expr {$setup_left + $hold_left ? "FAIL" : "PASS"}] [llength [dict get $swapped setup]] cells to LVT and\
  [llength [dict get $swapped hold]] to RVT; worst setup [worst setup] ps at SS with $setup_left endpoints under\
  the target, worst hold [worst hold] ps at FF with $hold_left under the target,\
  [expr {([clock seconds] - $eco_started) / 60}] min"
close $report
