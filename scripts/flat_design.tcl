# Flat qrd_top with its four lanes, one corner and one mode, for flat_timing.tcl and clock_targets.tcl

# inputs
set flat_corner $::env(FLAT_CORNER)
set flat_mode $::env(FLAT_MODE)
if {$flat_corner ni {SS TT FF}} {
  error "FLAT_CORNER must be SS, TT or FF, not $flat_corner"
}
if {$flat_mode ni {func shift}} {
  error "FLAT_MODE must be func or shift, not $flat_mode"
}
set project [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set liberty_dir $platform/lib/NLDM
# The hand-off's latency session gives the constraints of the model that it measures for.
set flat_sdc $project/constraints/qrd_top_$flat_mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set flat_sdc $::env(FLAT_SDC)
}
set flat_reports $::env(FLAT_REPORTS)
file mkdir $flat_reports

set flat_inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF) \
  $flat_sdc]
foreach file $flat_inputs {
  if {![file isfile $file] || ![file readable $file]} {
    error "input missing: $file"
  }
}
set flat_lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set flat_started [clock seconds]

# libraries
# The SRAMs have a typical view only, which serves both corners. The kit's timing groups on output pins warn by
# the hundred, as in the flow, and are silenced the same way.
suppress_msg 1212
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}VT_${flat_corner}_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_${flat_corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${flat_corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeram_256x64.lib

# netlists
# Without black boxes any cell or module that is not found stops the link. A port that the lane does not have only
# warns, so every message of the link fails the run, and a lane input that the top leaves open does too.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
with_output_to_variable link_messages {
  set ::flat_linked [link_design -no_black_boxes qrd_top]
}
puts -nonewline $link_messages
if {!$flat_linked || [string trim $link_messages] ne ""} {
  error "qrd_top does not link cleanly"
}
foreach lane $flat_lanes {
  set cell [get_cells -quiet $lane]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "qrd_lane" || ![get_property $cell is_hierarchical]} {
    error "$lane is not linked to the lane netlist"
  }
  foreach pin [get_pins -quiet $lane/* -filter "direction == input"] {
    if {[$pin net] eq "NULL"} {
      error "[get_full_name $pin] is left open in the top netlist"
    }
  }
}

# parasitics
# The top's SPEF goes first: each lane's nets that reach a lane pin are then joined to the top's net at that pin.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $flat_lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# unannotated nets
# Outputs that drive nothing (the tree's dummy loads) have no net to annotate. Any other driver without
# parasitics fails the run.
report_parasitic_annotation -report_unannotated > $flat_reports/unannotated.txt
set flat_floating 0
set flat_unannotated {}
set annotation [open $flat_reports/unannotated.txt]
while {[gets $annotation line] >= 0} {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count] && $count > 0} {
    error "$count drivers are partially annotated (see $flat_reports/unannotated.txt)"
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [[get_pins $name] net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr flat_floating
  } else {
    lappend flat_unannotated $name
  }
}
close $annotation
if {[llength $flat_unannotated]} {
  error "[llength $flat_unannotated] loaded nets have no parasitics, first [lindex $flat_unannotated 0]"
}

# constraints
# The SDC places the port budgets against the mean arrival at the registers, which sign-off takes over the top's
# own registers, the lanes and SRAMs being macros there. The lanes' clock roots and the SRAMs' clock gates are
# therefore held off while the SDC is read, so that the same register is chosen as the reference, and released after.
set held {}
foreach lane $flat_lanes {
  foreach port {core_clk adc_clk} {
    foreach pin [get_pins -quiet -of_objects [get_nets $lane/$port] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        lappend held [get_cells -of_objects $pin]
      }
    }
  }
}
foreach ram [get_cells -filter "ref_name =~ fakeram_*"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $ram]/clk]] -filter "direction == output"] {
    lappend held [get_cells -of_objects $pin]
  }
}
set_disable_timing $held
set ::clock_tree_built 1
source $flat_sdc
unset_disable_timing $held

# on-chip variation
# Sign-off takes 5% early and late on cells and nets, and 10% on cells that have only a typical view. The SDC sets
# the same, and they are set again so that the flat figures keep that basis whatever the SDC holds.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# lane crossings
# The lane's own constraints bound its FIFO crossings at one core period with no hold check. Flat, they are the
# paths between adc_clkN and core_clk, and get the same bound here.
if {$flat_mode eq "func"} {
  foreach lane {0 1 2 3} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks adc_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks adc_clk$lane] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk$lane]
  }
}

# shift enable
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave the SRAMs and the lanes'
# gated registers unclocked in shift. The enable is therefore held at the scan flops' SE pins instead of the port,
# and the clock gates pass the clock as they do in silicon.
if {$flat_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  set_case_analysis 1 $scan_enables
}

puts [format "flat design: %s %s, %d s to load, %d floating outputs without parasitics" $flat_mode $flat_corner \
  [expr {[clock seconds] - $flat_started}] $flat_floating]
