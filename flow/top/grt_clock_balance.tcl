# Clock balance on the global routes
# The clock tree hook balances the tree with placement parasitics, and routing then changes it: in run top-rel14
# the top's registers came out at 461.0 to 556.5 ps at SS in flat timing, the eastern subtree furthest behind its
# placement estimate, while the lanes' branches stayed as built, so that the lanes' registers led the top's by 47.8 ps
# on average and core_clk's skew was 125.4 ps against 100. Global route already shows that spread (512.2 to 603.5 ps
# with its parasitics in run top-rel14). So the tree is balanced again here, on the routed wires, before the scan
# control and hold repairs of this stage: the early subtrees of the register tree get pads up to the
# TOP_BALANCE_QUANTILE of the registers, each lane's pin gets pads until its registers' mean, TOP_GRT_LANE_INSERTION
# after the pin, meets the top registers' mean, each SRAM is padded to no more than TOP_MACRO_OFFSET plus
# TOP_GRT_MACRO_MARGIN ahead of that mean, and each converter clock mux's scan input follows its lane's core_clk pin
# by 15 ps again. Pads only delay, so a lane or SRAM that is already late stays as it is. Every round of pads is
# legalized and routed incrementally before the next is measured.
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set ::clock_block [ord::get_db_block]
set ::balance_pad_cell BUFx4_ASAP7_75t_L
set ::balance_prefix clkgrtbal
set ::balance_pads 0
set ::grt_pads 0
set ::grt_new_pads {}

# clock structure
# The tree hook hangs the lanes' and the SRAMs' branches and the register tree's root on the clock mux's output, so
# every other load of that net is a root of the register tree. insert_buffer appends a number to the branch buffers'
# names (clkbuf_lanes5722 in run top-rel14).
set ::grt_root_net [get_nets -of_objects [get_pins u_clock_mux_core.u_mux/Y]]
set ::grt_register_roots {}
foreach pin [get_pins -of_objects $::grt_root_net -filter "direction == input"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![regexp {^clkbuf_(lanes|srams)\d*$} [$inst getName]]} {
    lappend ::grt_register_roots $inst
  }
}
set ::grt_lanes {}
set ::grt_rams {}
foreach inst [$::clock_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "qrd_lane"} {
    lappend ::grt_lanes [$inst getName]
  } elseif {[string match fakeram* $master]} {
    lappend ::grt_rams [$inst getName]
  }
}
if {[llength $::grt_register_roots] != 1 || [llength $::grt_lanes] != 4 || [llength $::grt_rams] != 8} {
  error "clock balance: [llength $::grt_register_roots] register tree roots, [llength $::grt_lanes] lanes and\
    [llength $::grt_rams] SRAMs on the clock mux, against 1, 4 and 8"
}

proc grt_measure {} {
  estimate_parasitics -global_routing
  set arrivals [register_arrivals $::grt_register_roots]
  set ::grt_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return $arrivals
}

proc grt_report {label} {
  set arrivals [grt_measure]
  puts [spread_line "clock balance, $label, top registers at SS" $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  foreach lane $::grt_lanes {
    set mean [expr {[arrival $lane/core_clk] + $::env(TOP_GRT_LANE_INSERTION)}]
    set first [expr {min($first, $mean)}]
    set last [expr {max($last, $mean)}]
    puts [format "clock balance, %s, %s core_clk at SS %.1f ps, its registers' mean at about %.1f ps, %+.1f against\
      the top's" $label $lane [arrival $lane/core_clk] $mean [expr {$mean - $::grt_mean}]]
  }
  foreach ram $::grt_rams {
    puts [format "clock balance, %s, %s clock at SS %.1f ps, %.1f ps before the top registers' mean" $label $ram \
      [arrival $ram/clk] [expr {$::grt_mean - [arrival $ram/clk]}]]
  }
  foreach lane $::grt_lanes {
    puts [format "clock balance, %s, %s adc_clk in test mode %.1f ps after core_clk" $label $lane \
      [expr {[scan_adc_arrival $lane] - [arrival $lane/core_clk]}]]
  }
  puts [format "clock balance, %s, top registers' spread with the lanes' means: %.1f ps" $label [expr {$last - $first}]]
}

# count pads of the pad cell ahead of a load pin, at the pin; insert_buffer may append a number to the name given,
# so each pad's name is read back from the net
proc grt_pad {load_pin count} {
  set location [lmap value [pin_center [get_iterm $load_pin]] {microns $value}]
  for {set index 0} {$index < $count} {incr index} {
    incr ::grt_pads
    insert_buffer -buffer_cell $::balance_pad_cell -net [get_full_name [get_nets -of_objects [get_pins $load_pin]]] \
      -load_pins [list $load_pin] -location $location -buffer_name clkgrtpad_$::grt_pads \
      -net_name clkgrtpad_net_$::grt_pads
    lappend ::grt_new_pads [driver_of $load_pin]
  }
  return $count
}

# a round of edits in the script given, legalized and routed incrementally
proc grt_round {script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
}

# pads that bring a sink from its arrival to a target, counting a pad as step ps and rounding to the nearest
proc grt_count {arrival target step} {
  return [expr {max(0, int(floor(($target - $arrival) / $step + 0.5)))}]
}

grt_report "before"

# register tree
# As in the tree hook: the first round counts a pad as 36 ps and rounds down, the next two count the pads' measured
# delay and round to the nearest.
set arrivals [grt_measure]
set ::balance_target [lindex $arrivals [expr {min([llength $arrivals] - 1, \
  int(floor($::env(TOP_BALANCE_QUANTILE) * [llength $arrivals])))}]]
puts [format "clock balance: register tree balanced to %.1f ps, the %.2f quantile" $::balance_target \
  $::env(TOP_BALANCE_QUANTILE)]
set ::balance_step 36.0
set ::balance_rounding 0.0
foreach round {1 2 3} {
  set ::balance_inserted {}
  set before $::balance_pads
  grt_round {balance_subtrees $::grt_register_roots 0.0}
  set arrivals [grt_measure]
  set delays [lmap pad $::balance_inserted {expr {[arrival $pad/Y] - [arrival $pad/A]}}]
  if {[llength $delays]} {
    set ::balance_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set ::balance_rounding 0.5
  puts [format "clock balance round %d: %d pads, %.1f ps each" $round [expr {$::balance_pads - $before}] \
    $::balance_step]
  puts [spread_line "clock balance, top registers at SS after round $round" $arrivals]
}

# lanes and SRAMs
# Each lane's pads go ahead of the driver at its pin, each SRAM's ahead of its clock gate. The converter clock
# muxes' scan inputs take their clock ahead of the lanes' pads, so they follow in a round of their own.
set ::grt_step 33.0
foreach round {1 2} {
  set ::grt_new_pads {}
  set ::grt_pad_delays {}
  grt_round {
    foreach lane $::grt_lanes {
      set driver [driver_of $lane/core_clk]
      set target [expr {$::grt_mean - $::env(TOP_GRT_LANE_INSERTION)}]
      set count [grt_count [arrival $lane/core_clk] $target $::grt_step]
      grt_pad $driver/A $count
      puts [format "clock balance round %d: %s gets %d pads" $round $lane $count]
    }
    foreach ram $::grt_rams {
      set gate [driver_of $ram/clk]
      set target [expr {$::grt_mean - $::env(TOP_MACRO_OFFSET) - $::env(TOP_GRT_MACRO_MARGIN)}]
      set count [grt_count [arrival $ram/clk] $target $::grt_step]
      grt_pad $gate/CLK $count
      puts [format "clock balance round %d: %s gets %d pads" $round $ram $count]
    }
  }
  grt_measure
  foreach pad $::grt_new_pads {
    lappend ::grt_pad_delays [expr {[arrival $pad/Y] - [arrival $pad/A]}]
  }
  if {[llength $::grt_pad_delays]} {
    set ::grt_step [expr {[tcl::mathop::+ {*}$::grt_pad_delays] / [llength $::grt_pad_delays]}]
  }
}
foreach round {1 2} {
  grt_round {
    foreach lane $::grt_lanes {
      regexp {(\d+)$} $lane -> index
      set mux_pin u_clock_mux_adc$index.u_mux/B1
      set count [grt_count [scan_adc_arrival $lane] [expr {[arrival $lane/core_clk] + 15.0}] $::grt_step]
      grt_pad $mux_pin $count
      puts [format "clock balance round %d: %s's converter clock mux gets %d pads" $round $lane $count]
    }
  }
  grt_measure
}
puts [format "clock balance: %d pads in the register tree, %d at the lanes, SRAMs and converter clock muxes" \
  $::balance_pads $::grt_pads]
grt_report "after"

# The pads moved clock arrivals against the repair that this stage made, so setup and hold are repaired again with
# the flow's margins before the scan control repair.
grt_round {repair_timing_helper}
estimate_parasitics -global_routing
