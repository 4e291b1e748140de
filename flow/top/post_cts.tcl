# Port budgets count from the mean arrival of the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# SRAM clocks
# Each SRAM clock pin goes back on its gate's output, and the gate's clock input moves up the register tree to the
# buffer whose output arrives early enough for the SRAM to be clocked TOP_MACRO_OFFSET before the registers at the
# slow corner. The offset comes from cell delay, so at the fast corner it is about half as large.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set offset $::env(TOP_MACRO_OFFSET)

set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match qrd_lane [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "core_clk register arrival at the slow corner: mean %.1f ps over %d pins" $register_arrival \
  [llength $arrivals]]

# Every driver on the tree below the clock port is a candidate tap, the clock mux and the buffers alike.
proc tree_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs $output
        lappend outputs {*}[tree_outputs [$output getNet]]
      }
    }
  }
  return $outputs
}
set taps [tree_outputs [[$block findBTerm core_clk] getNet]]

foreach {ram net_name} $::sram_clock_nets {
  set net [$block findNet $net_name]
  [[$block findInst $ram] findITerm clk] connect $net
  set gate [[$net getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  estimate_parasitics -placement
  set gate_delay [expr {[get_property [get_pins $ram/clk] arrival_max_rise] - \
    [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  set target [expr {$register_arrival - $offset - $gate_delay}]
  lassign [$gate getLocation] gate_x gate_y

  # Closest arrival to the target, with a wire of 100 um counted as 10 ps
  set best ""
  foreach tap $taps {
    set arrival [get_property [get_pins [[$tap getInst] getName]/[[$tap getMTerm] getName]] arrival_max_rise]
    lassign [[$tap getInst] getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($microns)}]
    set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  $gate_clock disconnect
  $gate_clock connect [$best getNet]
}
estimate_parasitics -placement
foreach {ram net_name} $::sram_clock_nets {
  puts [format "%s clock arrival at the slow corner %.1f ps, %.1f ps before the registers" $ram \
    [get_property [get_pins $ram/clk] arrival_max_rise] \
    [expr {$register_arrival - [get_property [get_pins $ram/clk] arrival_max_rise]}]]
}

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
