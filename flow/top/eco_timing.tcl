# Setup, hold or slew of the routed top at one corner in one mode, for eco_swaps.tcl and the ECO stage's slew step
# openroad -exit flow/top/eco_timing.tcl with ECO_CORNER (SS or FF), ECO_MODE (func or shift), ECO_CHECK (max, min or
# slew), ECO_TARGET (ps), ECO_DB, ECO_SPEF and ECO_TIMING set, and for slew ECO_PATCH, ECO_REPORT and
# ECO_SLEW_LIMIT too. For max and min it writes a Tcl file that sets timing(CORNER,MODE,CHECK) to a dict: the worst
# slack (ps), the number of endpoints, and for each endpoint under the target its slack and the combinational cells
# of its worst path, from the start. For slew, see the section slew below.

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set check $::env(ECO_CHECK)
set target $::env(ECO_TARGET)
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set liberty_dir $platform/lib/NLDM
set lane_lib $::env(LANE_VIEWS)/qrd_lane_[dict get {SS slow FF fast} $corner].lib
foreach file [list $::env(ECO_DB) $::env(ECO_SPEF) $lane_lib $project/constraints/qrd_top_$mode.sdc] {
  if {![file isfile $file]} {
    error "input missing: $file"
  }
}

# libraries
suppress_msg 1212
foreach vt {L R} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeram_256x64.lib
read_liberty $lane_lib

# design
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $project/constraints/qrd_top_$mode.sdc
read_spef $::env(ECO_SPEF)

# slew
# With ECO_CHECK slew the session looks for pins whose slew is over their target instead of paths. Two kinds of pin
# are judged: inputs of the kit's cells, against the kit's limit ECO_SLEW_LIMIT, and the lanes' input pins, against
# the max_transition that the lane's model gives them. Each target lies as far under its limit as ECO_TARGET lies
# under ECO_SLEW_LIMIT. The driver of each such pin's net, where it is a buffer or an inverter, is tried at each
# larger size of the kit's ladder, its own Vt and then LVT at each size, on the same extracted wires, and the first
# that brings every judged pin of the net under its target is kept. The file then sets timing(SS,MODE,slew) to a
# dict of the pins over their target (pin and slew, ps) and the resizes, and ECO_PATCH gets one replace_cell line for
# each resize, a gate-level patch that the stage's routing step (fix_stage.tcl) places and routes. A driver of
# another kind, or one that no size brings under the target, is listed under unresolved.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# the limit of a judged pin, or nothing for a pin that is not judged
proc pin_limit {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    return $::env(ECO_SLEW_LIMIT)
  }
  if {$master eq "qrd_lane" && [get_property $pin direction] eq "input"} {
    return $::lane_slew_limit
  }
  return ""
}

# the worst judged pin of a net, as its slew less its target (margin ps under its limit), its slew and its limit
proc net_worst {net margin} {
  set worst [list -1e9 0.0 0.0]
  foreach pin [get_pins -quiet -of_objects $net] {
    set limit [pin_limit $pin]
    if {$limit eq ""} {
      continue
    }
    set slew [pin_slew $pin]
    set excess [expr {$slew - ($limit - $margin)}]
    if {$excess > [lindex $worst 0]} {
      set worst [list $excess $slew $limit]
    }
  }
  return $worst
}

if {$check eq "slew"} {
  set lane_slew_limit ""
  set file [open $lane_lib]
  regexp {max_transition\s*:\s*([0-9.]+)\s*;} [read $file] -> lane_slew_limit
  close $file
  if {$lane_slew_limit eq ""} {
    error "$lane_lib gives the lane's input pins no max_transition"
  }
  set margin [expr {$::env(ECO_SLEW_LIMIT) - $target}]
  set ladders {BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f} INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}}
  set over {}
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set limit [pin_limit $pin]
    if {$limit eq ""} {
      continue
    }
    set slew [pin_slew $pin]
    if {$slew <= $limit - $margin} {
      continue
    }
    lappend over [list [get_full_name $pin] [format %.1f $slew] $limit]
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [get_full_name $driver] ni $drivers} {
      lappend drivers [get_full_name $driver]
    }
  }
  set resized {}
  set unresolved {}
  foreach driver $drivers {
    set cell [get_cells -of_objects [get_pins $driver]]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set net [get_nets -of_objects [get_pins $driver]]
    # Another combinational kit cell climbs the whole-numbered drives that the kit has for it (AO22x1 to AO22x2).
    if {[regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(R|L)$} $master -> kind size vt]} {
      set ladder [dict get $ladders $kind]
    } elseif {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]
              && [regexp {^(.+?)(x[0-9]+)_ASAP7_75t_(R|L)$} $master -> kind size vt]} {
      set ladder {}
      foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
        if {[regexp "^${kind}x(\[0-9\]+)_ASAP7_75t_$vt\$" [get_name $lib_cell] -> drive]} {
          lappend ladder $drive
        }
      }
      set ladder [lmap drive [lsort -integer -unique $ladder] {string cat x $drive}]
    } else {
      set ladder {}
      set size ""
    }
    if {[lsearch $ladder $size] < 0} {
      lassign [net_worst $net 0] excess slew limit
      lappend unresolved [list $name $master [format %.1f $slew] $limit]
      continue
    }
    set chosen ""
    foreach larger [lrange $ladder [expr {[lsearch $ladder $size] + 1}] end] {
      foreach trial_vt [lsort -unique [list $vt L]] {
        set trial ${kind}${larger}_ASAP7_75t_$trial_vt
        replace_cell $name $trial
        if {[lindex [net_worst $net $margin] 0] <= 0} {
          set chosen $trial
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $name $master
    }
    lassign [net_worst $net 0] excess slew limit
    if {$chosen eq ""} {
      lappend unresolved [list $name $master [format %.1f $slew] $limit]
    } else {
      lappend resized [list $name $master $chosen [format %.1f $slew] $limit]
    }
  }
  set out [open $::env(ECO_PATCH) w]
  puts $out "# Generated by flow/top/eco_timing.tcl (ECO_CHECK slew): drivers resized for a slew target of $target ps"
  foreach entry $resized {
    puts $out [list replace_cell [lindex $entry 0] [lindex $entry 2]]
  }
  close $out
  set out [open $::env(ECO_TIMING) w]
  puts $out [list set timing($corner,$mode,slew) [dict create over $over resized $resized unresolved $unresolved]]
  close $out

  # The report fails where a net that the step leaves as it is keeps a judged pin over its limit.
  set out [open $::env(ECO_REPORT) w]
  puts $out "qrd_top slew step on [file normalize $::env(ECO_DB)], at $corner with the stage's extraction"
  puts $out [format "kit cell inputs: target %s ps, limit %s ps; lane input pins: target %s ps, limit %s ps" \
    $target $::env(ECO_SLEW_LIMIT) [expr {$lane_slew_limit - $margin}] $lane_slew_limit]
  puts $out "[llength $over] pins over their target (slew and limit, ps)"
  foreach entry [lsort -real -decreasing -index 1 $over] {
    puts $out [format "  %-48s %7.1f of %s" {*}$entry]
  }
  puts $out "[llength $resized] drivers resized (worst judged pin on the net after: slew and limit, ps)"
  foreach entry $resized {
    puts $out [format "  %-32s %s to %s, %.1f of %s" {*}$entry]
  }
  set missed 0
  puts $out "[llength $unresolved] drivers left as they are (worst judged pin on the net: slew and limit, ps)"
  foreach entry $unresolved {
    puts $out [format "  %-32s %s, %.1f of %s" {*}$entry]
    if {[lindex $entry 2] > [lindex $entry 3]} {
      incr missed
    }
  }
  puts $out "[expr {$missed ? "FAIL" : "PASS"}] $missed nets left over the limit, [llength $resized] drivers to resize"
  close $out
  exit
}

# paths
# Slacks are in ps, the SDC's unit. A path's pins, taken from its start, run through the launch clock tree, so its
# data part starts after the last output of a register, latch, clock gate, SRAM or lane, and only the kit's
# combinational cells there are listed. The clock trees' cells are never listed.
proc launching {master} {
  return [expr {![regexp {_ASAP7_75t_[RLS]+$} $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]}]
}

set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max $target]
set below {}
foreach end $ends {
  set path [$end path]
  set cells {}
  foreach pin [lreverse [$path pins]] {
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[launching $master]} {
      set cells {}
    } else {
      lappend cells [list [get_full_name $inst] $master]
    }
  }
  lappend below [list [get_full_name [$path pin]] [format %.2f [expr {[$end slack] * 1e12}]] $cells]
}

# A search frees the paths of the one before, so the worst slack is found after the endpoints are listed.
set all [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
set worst_slack [expr {[llength $all] ? [format %.2f [expr {[[lindex $all 0] slack] * 1e12}]] : "none"}]

set out [open $::env(ECO_TIMING) w]
puts $out [list set timing($corner,$mode,$check) [dict create worst $worst_slack below $below]]
close $out
