# Port budgets count from the mean arrival of the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# leaf nets
# The builder fills each leaf cluster up to CTS_CLUSTER_SIZE sinks but ignores its diameter here: in run top-route5
# 176 of 238 leaf nets spanned over 40 um, up to 80 um along the columns between macro stacks, and their wire set
# both the clock slew at the registers and most of the skew. A leaf net that spans more than TOP_LEAF_SPAN is cut
# along its longer side into pieces no longer than that, and each further piece gets a copy of the leaf buffer on
# the same parent net, beside its sinks.
proc sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}
set block [ord::get_db_block]
set leaf_span [expr {round($::env(TOP_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set leaves_cut 0
set leaf_copies 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {max([$box dx], [$box dy]) <= $leaf_span} {
    continue
  }
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [sink_location $iterm] $axis]}]]
  set pieces {}
  set piece {}
  set start [lindex $ordered 0 1]
  foreach entry $ordered {
    lassign $entry iterm position
    if {$position - $start > $leaf_span} {
      lappend pieces $piece
      set piece {}
      set start $position
    }
    lappend piece $iterm
  }
  lappend pieces $piece
  set leaf [$driver getInst]
  set parent_net [[$leaf findITerm A] getNet]
  set index 0
  foreach piece $pieces {
    set xs [lmap iterm $piece {lindex [sink_location $iterm] 0}]
    set ys [lmap iterm $piece {lindex [sink_location $iterm] 1}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    if {$index == 0} {
      $leaf setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_$index]
      set copy_net [odb::dbNet_create $block [$net getName]_$index]
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $parent_net
      [$copy findITerm Y] connect $copy_net
      foreach iterm $piece {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr leaf_copies
    }
    incr index
  }
  incr leaves_cut
}
puts "Cut $leaves_cut leaf nets longer than $::env(TOP_LEAF_SPAN) um, with $leaf_copies more leaf buffers"
detailed_placement
estimate_parasitics -placement

# early branches
# Each lane's core_clk pin gets a branch of its own from the clock mux, with a driver at the pin, and arrives
# TOP_LANE_INSERTION before the top's registers: that is the mean arrival at the routed lane's registers from its
# pin at SS. If no branch can be that early, the register tree is delayed at its root. Each SRAM clock gate then
# moves beside its SRAM's clock pin and gets a branch of the same kind, so that the SRAM is clocked TOP_MACRO_OFFSET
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
set spine_cell BUFx24_ASAP7_75t_L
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
# The lanes and the SRAMs get a branch each from the clock mux, through a buffer of their own. Each SRAM clock gate
# moves beside its SRAM's clock pin, outside the halo, and becomes an
# LVT ICGx3, since the SRAM's 25 fF clock pin made the RVT ICGx1 slow at SS. The core clock mux becomes the LVT
# AO22x2 for the same reason: its output at SS came 98 ps after the pin.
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
replace_cell u_clock_mux_core.u_mux AO22x2_ASAP7_75t_L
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

# Each lane gets a BUFx12 driver right at its pin, on a branch from a BUFx24 beside the mux whose long wires
# repair_clock_nets buffers. The SRAM gates hang on a balanced tree of BUFx24 cells over the gates (spine in
# clock_procs.tcl), which stands in the columns between each lane's macros. A balanced tree for the lanes was
# tried: it sat in the rows between the lanes and their macros, where global route found little room, and it came
# 60 ps later against the registers than the tree step had planned (run top-route6).
foreach lane $::lane_clock_pins {
  set location [lmap value [pin_center [[$block findInst $lane] findITerm core_clk]] {microns $value}]
  lset location 1 [expr {[lindex $location 1] + 1.0}]
  insert_buffer -buffer_cell $branch_cell -net [get_full_name [get_nets -of_objects [get_pins $lane/core_clk]]] \
    -load_pins [list $lane/core_clk] -location $location -buffer_name clkbuf_${lane} -net_name ${lane}_core_clk
  set lane_driver($lane) [driver_of $lane/core_clk]
}
estimate_parasitics -placement
set spine_roots [list lanes [lmap lane $::lane_clock_pins {string cat $lane_driver($lane) /A}]]
lappend spine_roots srams [list [spine srams [lmap {ram gate_name} $::sram_gates {string cat $gate_name /CLK}] "" \
  $spine_cell]/A]

# The clock mux is an AO22x2, too weak for the long wires to the branches, so each branch starts at a buffer of its
# own beside the mux, as the register tree does.
set branches {}
foreach {name loads} $spine_roots {
  insert_buffer -buffer_cell $spine_cell -net [$root_net getName] -load_pins $loads \
    -location [list [microns $root_x] [microns $root_y]] -buffer_name clkbuf_$name -net_name core_clock_$name
  estimate_parasitics -placement
  lappend branches [driver_of [lindex $loads 0]]
}
repair_clock_nets -max_wire_length 80
estimate_parasitics -placement

# detours in the register tree
# The builder's nodes all stand in the north strip, and some subtrees of the middle columns hang on a node far to
# the west or east, so that their signal runs back along the strip through a chain of repeaters. A register-tree
# buffer whose input comes more than TOP_DETOUR_GAIN ps later than the output of a last-level node within
# TOP_DETOUR_REACH um of it takes its input from that node instead, and repeaters left without a load go.
set node_level 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+_\d+_} [$inst getName] -> level]} {
    set node_level [expr {max($node_level, $level)}]
  }
}
set nodes {}
foreach inst [$block getInsts] {
  if {[regexp "^clkbuf_${node_level}_\\d+_\\d+_" [$inst getName]]} {
    lappend nodes $inst
  }
}
set reach [expr {$::env(TOP_DETOUR_REACH) * $microns}]
set detours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {[$input_net getSigType] ne "CLOCK" || [string match clkbuf_${node_level}_* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach node $nodes {
    lassign [$node getLocation] node_x node_y
    if {abs($x - $node_x) + abs($y - $node_y) > $reach || [[$node findITerm Y] getNet] eq $input_net} {
      continue
    }
    set gain [expr {[arrival $name/A] - [arrival [$node getName]/Y]}]
    if {$gain > $::env(TOP_DETOUR_GAIN) && ($best eq "" || $gain > [lindex $best 1])} {
      set best [list $node $gain]
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best node gain
  puts [format "%s takes its clock from %s, %.1f ps earlier" $name [$node getName] $gain]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [[$node findITerm Y] getNet]
  incr detours
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    set loaded 0
    if {$output_net ne "NULL"} {
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
}
puts "Moved $detours register-tree buffers off detours"
estimate_parasitics -placement
foreach branch $branches {
  puts [format "branch %s at SS %.1f ps from the mux" $branch [arrival $branch/Y]]
}

# register tree balance
# After the detours the top's registers still spread widely: with placement parasitics at SS they were clocked
# between 355 and 472 ps, 5% of them before 367 and 5% after 452 (before the root delay stages, run top-trial-balance),
# because the builder balanced its subtrees before the leaf cuts, the detours and the repeaters on long wires changed
# them, and whole subtrees of the middle columns still hang on nodes at the west and east ends. From the root down, a
# tree buffer whose subtree's latest register comes earlier than the TOP_BALANCE_QUANTILE of all the top's registers,
# less what pads higher up already add, gets that gap in pads ahead of it. Pads thus stand as high in the tree as a
# whole subtree is early, and registers that share a net with tree buffers get pads of their own. The first round
# counts a pad as 36 ps, above what one measures (31 to 35 ps with its load), and rounds down, so that no subtree is
# padded past the target; the next two count the pads' measured delay and round to the nearest. The root delay
# stages below then add only what the early branches still need, so the insertion delay follows the branches and not
# the latest subtree. The balance's procedures are in clock_procs.tcl, since the global-route balance uses them too.
set balance_roots {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $branches} {
    lappend balance_roots [$iterm getInst]
  }
}
set ::balance_pads 0
set ::balance_prefix clkbal
set ::balance_pad_cell $pad_cell
set ::balance_step 36.0
set ::balance_rounding 0.0
set arrivals [register_arrivals $balance_roots]
puts [spread_line "register tree at SS before the balance" $arrivals]
set ::balance_target [lindex $arrivals [expr {min([llength $arrivals] - 1, \
  int(floor($::env(TOP_BALANCE_QUANTILE) * [llength $arrivals])))}]]
puts [format "register tree balanced to %.1f ps, the %.2f quantile" $::balance_target $::env(TOP_BALANCE_QUANTILE)]
foreach round {1 2 3} {
  set ::balance_inserted {}
  set before $::balance_pads
  balance_subtrees $balance_roots 0.0
  estimate_parasitics -placement
  set delays [lmap pad $::balance_inserted {expr {[arrival $pad/Y] - [arrival $pad/A]}}]
  if {[llength $delays]} {
    set ::balance_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set ::balance_rounding 0.5
  set arrivals [register_arrivals $balance_roots]
  puts [format "balance round %d: %d pads of %s, %.1f ps each" $round [expr {$::balance_pads - $before}] $pad_cell \
    $::balance_step]
  puts [spread_line "register tree at SS after round $round" $arrivals]
}
detailed_placement
estimate_parasitics -placement

# Each converter clock mux's scan input joins its lane's branch here, once the branch is built.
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
# most 15 ps late, which is within the spread of the lane's own registers (198 to 269 ps from its pin at SS, run lane-r14).
# The SRAM branches are built TOP_MACRO_MARGIN earlier than the plan, since routing made the register tree faster
# against them than placement parasitics show, and the ECO stage on the routed top (eco.mk), which slows a branch by
# swapping its cells to RVT on the same wires, brings each SRAM to the plan.
set macro_aim [expr {$::env(TOP_MACRO_OFFSET) + $::env(TOP_MACRO_MARGIN)}]
set wanted 0.0
foreach lane $::lane_clock_pins {
  puts [format "%s core_clk at SS %.1f ps, adc_clk in test mode %.1f ps, before padding" $lane \
    [arrival $lane/core_clk] [scan_adc_arrival $lane]]
  set wanted [expr {max($wanted, [arrival $lane/core_clk] + $::env(TOP_LANE_INSERTION))}]
}
foreach {ram gate_name} $::sram_gates {
  puts [format "%s clock at SS %.1f ps before padding" $ram [arrival $ram/clk]]
  set wanted [expr {max($wanted, [arrival $ram/clk] + $macro_aim)}]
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
  set padded [pad_to $gate_name/CLK $ram/clk [expr {$register_arrival - $macro_aim}] $pad_cell]
  puts [format "%s clock at SS %.1f ps with %d pads, %.1f ps before the registers" $ram [arrival $ram/clk] $padded \
    [expr {$register_arrival - [arrival $ram/clk]}]]
}
# In test mode an adc_clk pin may follow its core_clk pin by up to about 100 ps, but must not lead it: inside the
# lane the adc tree is about 140 ps shorter than the core tree at SS (108 against 250 ps), so a lag narrows the
# skew of the crossings that the lane's own shift-mode repair met with both pins on one edge, and a lead widens it.
# The lag is aimed at 15 ps with placement parasitics: at 40 ps the converter bus missed hold in shift mode at FF by
# 6 ps (run top-route5), since its budget counts from the mean scan_clk arrival, and the lane's own shift
# constraints take both pins on one edge.
foreach lane $::lane_clock_pins {
  regexp {(\d+)$} $lane -> index
  set mux_pin u_clock_mux_adc$index.u_mux/B1
  set target [expr {[arrival $mux_pin] + [arrival $lane/core_clk] - [scan_adc_arrival $lane] + 15.0}]
  set padded [pad_to $mux_pin $mux_pin $target $pad_cell]
  puts [format "%s adc_clk in test mode at SS %.1f ps with %d pads, %.1f ps after core_clk" $lane \
    [scan_adc_arrival $lane] $padded [expr {[scan_adc_arrival $lane] - [arrival $lane/core_clk]}]]
}
puts [format "core_clk register arrival at SS after the branches: mean %.1f ps" [register_arrival]]

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
