# Port budgets count from the mean arrival of the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# early branches
# Each lane's core_clk pin gets a branch of its own from the clock mux, with a driver at the pin, and arrives
# TOP_LANE_INSERTION before the top's registers: that is the mean arrival at the routed lane's registers from its
# pin at SS. If no branch can be that early, the register tree is delayed at its root. Each SRAM clock gate then
# moves beside its SRAM's clock pin and hangs on the register tree, so that the SRAM is clocked TOP_MACRO_OFFSET
# before the registers at SS. The offset is cell delay, so at FF it is about half as large. Both are padded with
# buffers to within a few ps of their targets.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set root_net [$block findNet $::early_clock_net]
set root_driver [[$root_net getFirstOutput] getInst]
lassign [$root_driver getLocation] root_x root_y
set pad_cell BUFx4_ASAP7_75t_L
set ::clock_pads 0
set branch_cell BUFx12_ASAP7_75t_L
source $::env(TOP_FLOW_DIR)/clock_procs.tcl






# Buffers go in ahead of the load pin, one at a time, while the sink is early by more than half the last buffer's
# delay.
proc pad_to {load_pin sink_pin target cell} {
  set padded 0
  set step 15.0
  while {$target - [arrival $sink_pin] > 0.5 * $step} {
    set before [arrival $sink_pin]
    set net [get_full_name [get_nets -of_objects [get_pins $load_pin]]]
    set location [lmap value [pin_center [get_iterm $load_pin]] {microns $value}]
    incr ::clock_pads
    insert_buffer -buffer_cell $cell -net $net -load_pins [list $load_pin] -location $location \
      -buffer_name clkpad_$::clock_pads -net_name clkpad_net_$::clock_pads
    estimate_parasitics -placement
    set step [expr {[arrival $sink_pin] - $before}]
    incr padded
  }
  return $padded
}


estimate_parasitics -placement
set register_arrival [register_arrival]
puts [format "core_clk register arrival at SS before the early branches: mean %.1f ps" $register_arrival]

# branches
# The lanes and the SRAMs get a branch each from the clock mux, through a buffer of their own. Each lane gets a
# driver right at its pin. Each SRAM clock gate moves beside its SRAM's clock pin, outside the halo, and becomes an
# LVT ICGx3, since the SRAM's 25 fF clock pin made the RVT ICGx1 slow at SS.
foreach lane $::lane_clock_pins {
  [[$block findInst $lane] findITerm core_clk] connect $root_net
}
foreach {ram gate_name} $::sram_gates {
  set gate [$block findInst $gate_name]
  set ram_inst [$block findInst $ram]
  set pin_box [[$ram_inst findITerm clk] getBBox]
  set ram_box [$ram_inst getBBox]
  set gap [expr {round(1.5 * $microns)}]
  if {[$pin_box xMin] - [$ram_box xMin] < [$ram_box xMax] - [$pin_box xMax]} {
    set gate_x [expr {[$ram_box xMin] - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [expr {[$ram_box xMax] + $gap}]
  }
  $gate setLocation $gate_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setPlacementStatus PLACED
  replace_cell $gate_name ICGx3_ASAP7_75t_L
  [$gate findITerm CLK] connect $root_net
}
estimate_parasitics -placement

# converter clocks in test mode
# In test mode scan_clk reaches each lane's core_clk pin through the top's tree, and its adc_clk pin through the
# lane's converter clock mux under the lane. Each mux takes its scan input from its lane's branch, ahead of the
# core_clk pin's driver and the pads that come before it, through a driver of its own beside the core_clk pin,
# whose wire crosses the lane to the mux, so that the two pins stay close in test mode. The mux output
# is the same function as before: in test mode the branch carries scan_clk, and otherwise the scan input is not
# selected. The buffers that carried scan_clk to the muxes are removed first.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    puts "Removed [$inst getName], which carried scan_clk to a converter clock mux alone"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}
foreach lane $::lane_clock_pins {
  regexp {(\d+)$} $lane -> index
  set iterm [[$block findInst u_clock_mux_adc$index.u_mux] findITerm B1]
  set scan_net [$iterm getNet]
  $iterm disconnect
  remove_unloaded $scan_net
}
estimate_parasitics -placement

set lane_pins [lmap lane $::lane_clock_pins {string cat $lane /core_clk}]
set gate_pins [lmap {ram gate_name} $::sram_gates {string cat $gate_name /CLK}]
set branches {}
foreach {name pins} [list lanes $lane_pins srams $gate_pins] {
  insert_buffer -buffer_cell $branch_cell -net [$root_net getName] -load_pins $pins \
    -location [list [microns $root_x] [microns $root_y]] -buffer_name clkbuf_$name -net_name core_clock_$name
  estimate_parasitics -placement
  lappend branches [driver_of [lindex $pins 0]]
}
foreach lane $::lane_clock_pins {
  set location [lmap value [pin_center [[$block findInst $lane] findITerm core_clk]] {microns $value}]
  lset location 1 [expr {[lindex $location 1] + 1.0}]
  insert_buffer -buffer_cell $branch_cell -net [get_full_name [get_nets -of_objects [get_pins $lane/core_clk]]] \
    -load_pins [list $lane/core_clk] -location $location -buffer_name clkbuf_${lane} -net_name ${lane}_core_clk
  estimate_parasitics -placement
  set lane_driver($lane) [driver_of $lane/core_clk]
}
repair_clock_nets -max_wire_length 80
estimate_parasitics -placement

# Each converter clock mux's scan input joins its lane's branch here, once the clock nets' repeaters are in place,
# so that none of them is put over the lane.
foreach lane $::lane_clock_pins {
  regexp {(\d+)$} $lane -> index
  set iterm [[$block findInst u_clock_mux_adc$index.u_mux] findITerm B1]
  set branch_net [[[$block findInst $lane_driver($lane)] findITerm A] getNet]
  lassign [pin_center [[$block findInst $lane] findITerm core_clk]] pin_x pin_y
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] clkbuf_scan_$lane]
  $driver setLocation [expr {$pin_x + 2 * $microns}] [expr {$pin_y + $microns}]
  $driver setPlacementStatus PLACED
  set leg [odb::dbNet_create $block ${lane}_scan_adc_clk]
  $leg setSigType CLOCK
  [$driver findITerm A] connect $branch_net
  [$driver findITerm Y] connect $leg
  $iterm connect $leg
}
estimate_parasitics -placement


# register tree delay
# The registers are delayed at the tree's root until every lane and SRAM can be padded to its target, or is at
# most 15 ps late, which is within the spread of the lane's own registers (235 to 269 ps from its pin at SS).
set wanted 0.0
foreach lane $::lane_clock_pins {
  puts [format "%s core_clk at SS %.1f ps, adc_clk in test mode %.1f ps, before padding" $lane \
    [arrival $lane/core_clk] [scan_adc_arrival $lane]]
  set wanted [expr {max($wanted, [arrival $lane/core_clk] + $::env(TOP_LANE_INSERTION))}]
}
foreach {ram gate_name} $::sram_gates {
  puts [format "%s clock at SS %.1f ps before padding" $ram [arrival $ram/clk]]
  set wanted [expr {max($wanted, [arrival $ram/clk] + $::env(TOP_MACRO_OFFSET))}]
}
puts [format "registers wanted at %.1f ps at SS" $wanted]
set register_roots {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $branches} {
    lappend register_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set stages 0
while {[register_arrival] < $wanted - 15.0} {
  incr stages
  insert_buffer -buffer_cell $branch_cell -net [$root_net getName] -load_pins $register_roots \
    -location [list [microns $root_x] [microns $root_y]] -buffer_name clkbuf_regs_delay_$stages \
    -net_name core_clock_regs_delay_$stages
  estimate_parasitics -placement
  set register_roots [list [driver_of [lindex $register_roots 0]]/A]
}
set register_arrival [register_arrival]
puts [format "register tree delayed by %d stages: mean %.1f ps at SS" $stages $register_arrival]

# padding
foreach lane $::lane_clock_pins {
  set padded [pad_to $lane_driver($lane)/A $lane/core_clk [expr {$register_arrival - $::env(TOP_LANE_INSERTION)}] \
    $pad_cell]
  puts [format "%s core_clk at SS %.1f ps with %d pads, its registers at about %.1f ps" $lane \
    [arrival $lane/core_clk] $padded [expr {[arrival $lane/core_clk] + $::env(TOP_LANE_INSERTION)}]]
}
foreach {ram gate_name} $::sram_gates {
  set padded [pad_to $gate_name/CLK $ram/clk [expr {$register_arrival - $::env(TOP_MACRO_OFFSET)}] $pad_cell]
  puts [format "%s clock at SS %.1f ps with %d pads, %.1f ps before the registers" $ram [arrival $ram/clk] $padded \
    [expr {$register_arrival - [arrival $ram/clk]}]]
}
# In test mode an adc_clk pin may follow its core_clk pin by up to about 100 ps, but must not lead it: inside the
# lane the adc tree is about 140 ps shorter than the core tree at SS (108 against 250 ps), so a lag narrows the
# skew of the crossings that the lane's own shift-mode repair met with both pins on one edge, and a lead widens it.
# The lag is aimed at 40 ps with placement parasitics, because the routed clock wires came out faster than that
# estimate (run top-route4) and the adc side has the longer wire.
foreach lane $::lane_clock_pins {
  regexp {(\d+)$} $lane -> index
  set mux_pin u_clock_mux_adc$index.u_mux/B1
  set target [expr {[arrival $mux_pin] + [arrival $lane/core_clk] - [scan_adc_arrival $lane] + 40.0}]
  set padded [pad_to $mux_pin $mux_pin $target $pad_cell]
  puts [format "%s adc_clk in test mode at SS %.1f ps with %d pads, %.1f ps after core_clk" $lane \
    [scan_adc_arrival $lane] $padded [expr {[scan_adc_arrival $lane] - [arrival $lane/core_clk]}]]
}
puts [format "core_clk register arrival at SS after the branches: mean %.1f ps" [register_arrival]]

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
