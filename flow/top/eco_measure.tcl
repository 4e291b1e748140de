# SRAM clock offsets of the top at one corner, for eco_offsets.tcl
# openroad -exit flow/top/eco_measure.tcl with ECO_CORNER, ECO_DB, ECO_SPEF and ECO_MEASURED set

set corner $::env(ECO_CORNER)
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set liberty_dir $platform/lib/NLDM
foreach file [list $::env(ECO_DB) $::env(ECO_SPEF) $::env(LANE_VIEWS)/qrd_lane_slow.lib] {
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
read_liberty $::env(LANE_VIEWS)/qrd_lane_[dict get {SS slow FF fast} $corner].lib

# design
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $project/constraints/qrd_top_func.sdc
read_spef $::env(ECO_SPEF)
report_parasitic_annotation -report_unannotated > [file rootname $::env(ECO_MEASURED)].annotation.txt
set annotation [open [file rootname $::env(ECO_MEASURED)].annotation.txt]
set text [read $annotation]
close $annotation
if {[regexp {Found (\d+) unannotated drivers} $text -> count] && $count > 0} {
  foreach name [regexp -all -inline -line {^ \S+$} $text] {
    set net [[get_pins [string trim $name]] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      error "[string trim $name] drives a loaded net without parasitics"
    }
  }
}

# arrivals
# Each clock pin is taken midway between its early and late arrival, as scripts/clock_targets.tcl takes it, and a
# register counts only where core_clk arrives under the constraints.
proc middle {pin} {
  set pin [get_pins $pin]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

set total 0.0
set count 0
set register_pins {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock core_clk -clock_pins] {
    if {"core_clk" ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property $cell ref_name]] || [regexp {^u_lane\d/} [get_full_name $pin]]} {
      continue
    }
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    set total [expr {$total + ($late + $early) / 2}]
    lappend register_pins [get_full_name $pin]
    incr count
  }
}
if {!$count} {
  error "core_clk reaches no top register"
}
set register_mean [expr {$total / $count}]

# wire share
# The part of a clock path's delay that lies in its wires does not scale between corners as cell delay does. It is
# summed from each clock pin back to the first cell that is not a buffer or a clock gate (the clock mux).
proc driver {pin} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}

proc wire_delay {pin} {
  global wire_at
  if {[info exists wire_at($pin)]} {
    return $wire_at($pin)
  }
  set source [driver $pin]
  set cell [get_cells -of_objects $source]
  set wire [expr {[middle $pin] - [middle [get_full_name $source]]}]
  set ref [get_property $cell ref_name]
  if {[string match BUF* $ref]} {
    set wire [expr {$wire + [wire_delay [get_full_name $cell]/A]}]
  } elseif {[string match ICG* $ref]} {
    set wire [expr {$wire + [wire_delay [get_full_name $cell]/CLK]}]
  }
  set wire_at($pin) $wire
  return $wire
}

set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [wire_delay $pin]}]
}
set register_wire [expr {$total / $count}]

# branches
# From each SRAM's clock pin back through its clock gate and its pads to the shared part of the branch: the clock
# tree step's (clkpad_*) and the global-route balance's (clkgrtpad_*), which stand between those and the gate.

set whatif_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f}
set whatif_gates {ICGx2 ICGx3 ICGx4 ICGx5 ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
set rams {}
foreach ram [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram_*"] {get_full_name $cell}]] {
  set clock_pin $ram/clk
  set gate [get_cells -of_objects [driver $clock_pin]]
  set gate_name [get_full_name $gate]
  set pads {}
  set pin $gate_name/CLK
  while {[regexp {^clk(grt)?pad_} [set name [get_full_name [get_cells -of_objects [driver $pin]]]]]} {
    set pads [linsert $pads 0 [list $name [get_property [get_cells $name] ref_name] [middle $name/A] [middle $name/Y]]]
    set pin $name/A
  }
  set upstream [get_full_name [get_cells -of_objects [driver $pin]]]
  set arrival [middle $clock_pin]
  set entry [dict create ram $ram offset [expr {$register_mean - $arrival}] arrival $arrival gate $gate_name \
    wire [wire_delay $clock_pin] gate_cell [get_property $gate ref_name] gate_clock [middle $gate_name/CLK] pads $pads upstream $upstream \
    branch_start [middle $pin]]

  # what-if sizes
  # The pad next to the gate and the gate itself are swapped for each size in turn, on the same wires, and the
  # offset's change is kept.
  set trials {}
  if {[llength $pads]} {
    lassign [lindex $pads end] pad original
    foreach size $whatif_buffers {
      replace_cell $pad ${size}_ASAP7_75t_L
      dict set trials pad $size [expr {$arrival - [middle $clock_pin]}]
    }
    replace_cell $pad $original
  }
  # what-if Vt: the gate, and then each pad from the gate back, swapped to RVT in turn on the same wires. The
  # flavours share one layout, so this change needs no new wires.
  set chain [concat [list $gate_name] [lreverse [lmap pad $pads {lindex $pad 0}]]]
  set originals [lmap name $chain {get_property [get_cells $name] ref_name}]
  dict set trials vt 0 0.0
  set swapped 0
  foreach name $chain original $originals {
    incr swapped
    replace_cell $name [string map {_ASAP7_75t_L _ASAP7_75t_R} $original]
    dict set trials vt $swapped [expr {$arrival - [middle $clock_pin]}]
  }
  foreach name $chain original $originals {
    replace_cell $name $original
  }
  dict set entry chain $chain

  set original [get_property $gate ref_name]
  foreach size $whatif_gates {
    replace_cell $gate_name ${size}_ASAP7_75t_L
    dict set trials gate $size [expr {$arrival - [middle $clock_pin]}]
  }
  replace_cell $gate_name $original
  dict set entry trials $trials
  lappend rams $entry
}

set out [open $::env(ECO_MEASURED) w]
puts $out [list set measured($corner) [dict create corner $corner register_mean $register_mean register_wire $register_wire registers $count rams $rams]]
close $out
puts [format "%s: %d top registers at a mean of %.1f ps, %.1f ps of it in wires" $corner $count $register_mean \
  $register_wire]
foreach entry $rams {
  puts [format "  %-24s %6.1f ps early, %d pads, %.1f ps in wires" [dict get $entry ram] [dict get $entry offset] \
    [llength [dict get $entry pads]] [dict get $entry wire]]
}
