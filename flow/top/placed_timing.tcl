# Placed timing and size of the top

source [file normalize [file dirname [info script]]/../common/placed_report.tcl]

# size and cells
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set counts [dict create]
set cells 0
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set spares 0
set spare_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($microns * $microns)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr counts $vt
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} { incr scan_flops }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($microns * $microns)}]
line [format "die %.3f x %.3f um, core %.1f um2, macros %.1f um2" \
  [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}] $core_area $macro_area]
line [format "cells %d (scan flops %d), area %.1f um2, %.1f %% of the core outside the macros, %d taps and end caps" \
  $cells $scan_flops $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] $taps]
dict for {vt count} $counts {
  line [format "  %-4s %6d  %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}
line [format "spare cells %d, %.1f um2 (%.2f %% of the cell area)" $spares $spare_area \
  [expr {100 * $spare_area / $cell_area}]]

# slack by clock
# Clocks are ideal before the tree, so hold is listed for the record only.
set groups [timed_groups {core_clk adc_clk0 adc_clk1 adc_clk2 adc_clk3 {path delay} asynchronous}]
line ""
clock_slack_table $groups

# worst paths
foreach group $groups {
  line ""
  line "Worst endpoints of $group at the slow corner"
  line [format "%8s %8s  %s" slack arrival "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_group [list $group] -corner slow -sort_by_slack -group_path_count 10 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    line [path_line $path_end]
  }
}

# stream ports
# The sequencer pins face the westmost column and the decoder and outcome pins the eastmost, where their units stand.
line ""
line "Stream ports at the slow corner, worst path of each"
line [format "%-26s %8s %8s  %s" path slack arrival "startpoint -> endpoint"]
foreach {label direction ports} {
  "from seq_valid"              -from {seq_valid}
  "from seq_data, seq_last"     -from {seq_data* seq_last}
  "to seq_ready"                -to   {seq_ready}
  "from dec_ready"              -from {dec_ready}
  "to dec_valid, data, last"    -to   {dec_valid dec_data* dec_last}
  "to outcome_valid, data"      -to   {outcome_valid outcome_data*}
} {
  set path_ends [find_timing_paths $direction [get_ports $ports] -path_delay max -corner slow -sort_by_slack \
    -group_path_count 1]
  line [format "%-26s %s" $label [path_line [lindex $path_ends 0]]]
}

# units
line ""
line "Units after detailed placement, their synthesized cells found by connection"
source [file normalize [file dirname [info script]]/column_units.tcl]
foreach unit_line [unit_boxes $block [cell_units $block]] {
  line $unit_line
}

# kernel read
# Cycle 0 runs from the kernel address register into the macro, cycle 1 from the macro's clock through its read
# data into the lane's weight register. Clocking the macros early by an offset moves that much setup slack from the
# first to the second, and hold slack the other way. A path found is read at once, since the next search frees it.
proc kernel_slack {lane corner min_max} {
  set ram [get_full_name [get_cells u_kernel_ram$lane*u_ram]]
  set path_end [lindex [find_timing_paths -to [get_pins [list $ram/addr_in* $ram/ce_in]] -path_delay $min_max \
    -corner $corner -sort_by_slack -group_path_count 1] 0]
  set first [list [sta::time_sta_ui [$path_end slack]] [path_line $path_end]]
  set path_end [lindex [find_timing_paths -through [get_pins $ram/rd_out*] -to [get_pins u_lane$lane/kernel_data*] \
    -path_delay $min_max -corner $corner -sort_by_slack -group_path_count 1] 0]
  set second [list [sta::time_sta_ui [$path_end slack]] [path_line $path_end]]
  return [list $first $second]
}

line ""
line "Kernel read, clocks ideal (ps): setup at the slow corner, hold at the fast corner"
line [format "%-6s %-10s %10s %10s %10s %10s" lane offset setup_0 setup_1 hold_0 hold_1]
set kernel_clocks [get_pins u_kernel_ram*u_ram/clk]
set kernel_paths {}
set worst [dict create]
foreach offset {0 100} {
  # The planned offset is applied for this report alone, as a latency at the macros' clock pins.
  if {$offset} {
    set_clock_latency -$offset $kernel_clocks
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [kernel_slack $lane slow max] setup_first setup_second
    lassign [kernel_slack $lane fast min] hold_first hold_second
    line [format "%-6d %-10s %10.1f %10.1f %10.1f %10.1f" $lane "$offset ps" [lindex $setup_first 0] \
      [lindex $setup_second 0] [lindex $hold_first 0] [lindex $hold_second 0]]
    if {!$offset} {
      lappend kernel_paths [lindex $setup_first 1] [lindex $setup_second 1]
    }
    foreach {key value} [list setup_first $setup_first setup_second $setup_second] {
      set value [lindex $value 0]
      if {![dict exists $worst $offset $key] || $value < [dict get $worst $offset $key]} {
        dict set worst $offset $key $value
      }
    }
  }
  if {$offset} {
    unset_clock_latency $kernel_clocks
  }
}
line [format "offset that cycle 1 needs for setup: %.1f ps, offset that cycle 0 can give: %.1f ps" \
  [expr {max(0.0, -[dict get $worst 0 setup_second])}] [dict get $worst 0 setup_first]]
foreach path $kernel_paths {
  line $path
}

write_placed_report 3_top_timing.txt
