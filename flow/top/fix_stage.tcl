# Gate-level patch of the routed top after its SRAM offset stage, placed in free sites and routed incrementally
# openroad -threads 4 -exit flow/top/fix_stage.tcl, with the variables that flow/top/fix.mk passes

set stage_flow [file dirname [file normalize [info script]]]
set eco_work $::env(ECO_WORK)
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_work $eco_results
set started [clock seconds]

# libraries of the slow corner, for the cells that the patches add or resize
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeram_256x64.lib
read_liberty $::env(LANE_VIEWS)/qrd_lane_slow.lib

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set report [open $eco_results/fix_stage.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}
note "qrd_top ECO stage on [file normalize $::env(ECO_BASE_ODB)]"

# routing settings of the flow's global and detailed route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The pins of every instance before the patches, so that reconnected pins can be found afterwards.
proc pin_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $nets
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [pin_nets]

# patches
global_route -start_incremental
source $stage_flow/fix_patch.tcl
set added {}
foreach patch $::env(ECO_PATCHES) {
  lappend added {*}[patch_apply $patch]
}

# Every pin that had a net keeps one, and every pin of an added cell shares its net with another pin, checked in the
# database itself.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      if {[dict exists $pins_before $pin]} {
        error "stage: the patches left $pin without a net"
      }
      continue
    }
    if {[$inst getName] in $added && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      error "stage: $pin of an added cell is alone on net [$net getName]"
    }
  }
}

# changed cells and nets
set resized {}
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "stage: the patches removed $name, which the stage does not support"
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}
set touched_nets [dict create]
set pins_after [pin_nets]
dict for {pin net} $pins_after {
  if {![dict exists $pins_before $pin] || [dict get $pins_before $pin] ne $net} {
    dict set touched_nets $net 1
    if {[dict exists $pins_before $pin]} {
      dict set touched_nets [dict get $pins_before $pin] 1
    }
  }
}
dict for {pin net} $pins_before {
  if {![dict exists $pins_after $pin]} {
    dict set touched_nets $net 1
  }
}
foreach name [concat $added $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# placement
# A new cell goes to the nearest run of filler cells in the rows around its pins that is wide enough, and a
# resized cell keeps its origin and takes the fillers beside it, or where a cell stands there, moves to a new spot as
# a new cell does. Only fillers leave, and no other cell moves.
proc filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc overlapping {box candidates} {
  set found {}
  foreach inst $candidates {
    set other [$inst getBBox]
    if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] && \
        [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [$other getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {![llength $xs]} {
    error "stage: [$inst getName] has no placed neighbour"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Each filler within 30 um of the pins' centre, or of the cell that the patch names, is tried as the new cell's origin, nearest first. Fillers must cover
# the whole spot, so that it lies in a row and clear of every other cell.
proc place_new {inst} {
  lassign [pin_centre $inst] x y
  if {[dict exists $::patch_targets [$inst getName]]} {
    set reference [$::block findInst [dict get $::patch_targets [$inst getName]]]
    set box [$reference getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set reach [expr {30 * [$::block getDbUnitsPerMicron]}]
  set near {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && \
        [$box yMin] < $y + $reach} {
      lappend near $other
    }
  }
  set candidates {}
  foreach other $near {
    if {[filler $other]} {
      lassign [$other getLocation] filler_x filler_y
      lappend candidates [list [expr {abs($filler_x - $x) + abs($filler_y - $y)}] $other]
    }
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set core [$::block getCoreArea]
  foreach candidate [lsort -integer -index 0 $candidates] {
    set start [lindex $candidate 1]
    lassign [$start getLocation] spot_x spot_y
    if {$spot_x + $width > [$core xMax]} {
      continue
    }
    set under [overlapping [list $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $height}]] $near]
    set covered 0
    foreach other $under {
      if {![filler $other]} {
        set covered -1
        break
      }
      set box [$other getBBox]
      incr covered [expr {min([$box xMax], $spot_x + $width) - max([$box xMin], $spot_x)}]
    }
    if {$covered != $width} {
      continue
    }
    set orient [$start getOrient]
    foreach other $under {
      odb::dbInst_destroy $other
    }
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    return [llength $under]
  }
  error "stage: no free spot within 30 um of the pins of [$inst getName]"
}

proc clear_resized {inst} {
  set box [$inst getBBox]
  set fillers {}
  foreach other [overlapping [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$::block getInsts]] {
    if {$other eq $inst} {
      continue
    }
    if {![filler $other]} {
      return -1
    }
    lappend fillers $other
  }
  foreach other $fillers {
    odb::dbInst_destroy $other
  }
  return [llength $fillers]
}

set fillers_removed 0
foreach name $added {
  incr fillers_removed [place_new [$block findInst $name]]
}
set resized_moved {}
foreach name $resized {
  set cleared [clear_resized [$block findInst $name]]
  if {$cleared < 0} {
    incr fillers_removed [place_new [$block findInst $name]]
    lappend resized_moved $name
  } else {
    incr fillers_removed $cleared
  }
}
set fill_masters {}
foreach inst [$block getInsts] {
  if {[filler $inst] && [[$inst getMaster] getName] ni $fill_masters} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
filler_placement $fill_masters
check_placement -verbose

note ""
note "cells added"
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  note [format "  %-32s %-22s at (%.3f, %.3f) um" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
note "cells resized"
foreach name $resized {
  note [format "  %-32s %s to %s%s" $name [dict get $masters_before $name] [[[$block findInst $name] getMaster] getName] \
    [expr {$name in $resized_moved ? ", moved for want of room" : ""}]]
}
note "$fillers_removed filler cells made room and the gaps were filled again"

# routing of the changed nets
set reroute_extra {}
if {[file exists $::env(ECO_REROUTE)]} {
  set handle [open $::env(ECO_REROUTE)]
  set reroute_extra [split [string trim [read $handle]] \n]
  close $handle
  note "nets rerouted because an earlier session found a pin of theirs without access: [join $reroute_extra {, }]"
  foreach name $reroute_extra {
    dict set touched_nets $name 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_work/congestion.rpt

proc drc_count {file} {
  if {![file exists $file]} {
    error "stage: the detailed router wrote no report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# The router can stop on a pin that it finds no access point for, on a net that the patches did not touch, and then
# leaves the database without most of its wires. The stage then names that pin's net in ECO_REROUTE and stops, and
# the next session destroys the net's wires along with the patched ones before routing.
proc route {} {
  set started [clock seconds]
  if {![catch {detailed_route -output_drc $::eco_work/drc.rpt -output_maze $::eco_work/maze.log -verbose 1} message]} {
    note "detailed route [expr {[clock seconds] - $started}] s"
    return
  }
  flush stdout
  set handle [open $::env(ECO_LOG)]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "stage: the router names pin $pin, which the database lacks"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getName] ni $::reroute_extra} {
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    error "stage: detailed route stopped: $message"
  }
  note "detailed route stopped on a pin without access; nets to reroute in the next session: [join $nets {, }]"
  set handle [open $::env(ECO_REROUTE) a]
  puts $handle [join $nets \n]
  close $handle
  close $::report
  exit 3
}

route
set violations [drc_count $eco_work/drc.rpt]
note "$violations violations after detailed route"
set antennas [check_antennas]
if {$antennas} {
  repair_antennas
  route
  set violations [drc_count $eco_work/drc.rpt]
  note "$antennas antenna nets repaired, then $violations violations"
}
filler_placement $fill_masters
check_placement
global_connect

note "nets rerouted: [llength [dict keys $touched_nets]]"
foreach name [lsort [dict keys $touched_nets]] {
  note "  $name"
}

# The stage's database is the flow's 6_1_fill of its own variant, so that the flow's final report writes
# 6_final.odb, .def, .v and .spef from it and do-gds streams it.
write_db $eco_results/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $eco_results/6_1_fill.sdc
note "[expr {$violations ? "FAIL" : "PASS"}] [llength $added] cells added, [llength $resized] resized,\
  $violations routing violations, [expr {([clock seconds] - $started) / 60}] min"
close $report
if {$violations} {
  exit 1
}
