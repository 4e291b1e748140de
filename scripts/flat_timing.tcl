# Flat timing of qrd_top and its four lanes, one mode and corner a session
# sta -no_splash -exit scripts/flat_timing.tcl, with FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_LANE_NETLIST,
# FLAT_LANE_SPEF, FLAT_CORNER (SS, TT or FF), FLAT_MODE (func or shift) and FLAT_REPORTS set
source [file join [file dirname [info script]] flat_design.tcl]

set summary [open $flat_reports/summary.txt w]
puts $summary "qrd_top flat timing, mode $flat_mode, corner $flat_corner (ps)"
puts $summary ""
puts $summary "inputs"
foreach file [lrange $flat_inputs 0 3] {
  puts $summary "  $file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M}])"
}
puts $summary "  lane SPEF read once for each of $flat_lanes"
puts $summary ""
puts $summary "parasitics"
puts $summary "  loaded nets without parasitics: 0"
puts $summary "  outputs that drive nothing, without parasitics: $flat_floating"
puts $summary "  derates: 5% early and late on cells and nets, 10% on the SRAMs"

# path groups
set required_groups [expr {$flat_mode eq "func" ? {core_clk adc_clk0 adc_clk1 adc_clk2 adc_clk3} : {scan_clk}}]
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach group $required_groups {
  if {$group ni $groups} {
    error "no path group $group"
  }
}
puts $summary ""
puts $summary "path groups"
puts $summary [format "  %-14s %9s %11s %8s %9s %11s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
set totals {max {0 0} min {0 0}}
set violations {}
foreach group $groups {
  set row [format "  %-14s" $group]
  foreach side {max min} {
    # A search frees the path ends of the one before, so each slack is read at once.
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
      append row [format " %9s %11s %8s" - - -]
      continue
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {$worst_slack < 0} {
      lappend violations [format "%s %s WNS %.1f ps" $group [expr {$side eq "max" ? "setup" : "hold"}] $worst_slack]
    }
    set total 0.0
    foreach path_end $failing {
      set total [expr {$total + [get_property $path_end slack]}]
    }
    append row [format " %9.1f %11.1f %8d" $worst_slack $total [llength $failing]]
    dict set totals $side [list [expr {[lindex [dict get $totals $side] 0] + $total}] \
      [expr {[lindex [dict get $totals $side] 1] + [llength $failing]}]]
  }
  puts $summary $row
}
puts $summary [format "  %-14s %9s %11.1f %8d %9s %11.1f %8d" all "" {*}[dict get $totals max] "" {*}[dict get $totals min]]

# worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pin} \
  -digits 1 > $flat_reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pin} \
  -digits 1 > $flat_reports/hold_paths.txt
foreach side {max min} {
  puts $summary ""
  puts $summary [expr {$side eq "max" ? "worst setup endpoints" : "worst hold endpoints"}]
  set worst [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $worst 0 9] {
    puts $summary [format "  %8.1f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# converter bus
# Each adc_dataN bit is timed from the top pin against adc_clkN at its pin, through the lane's capture register.
puts $summary ""
puts $summary "converter bus, adc_dataN pins to the capture registers"
puts $summary [format "  %-10s %9s %8s %9s %8s" bus "setup WNS" failing "hold WNS" failing]
file delete $flat_reports/adc_data_paths.txt
foreach lane {0 1 2 3} {
  set pins [get_ports adc_data$lane*]
  if {[llength $pins] != 48} {
    error "adc_data$lane has [llength $pins] pins, not 48"
  }
  set row [format "  %-10s" adc_data$lane]
  foreach side {max min} {
    set ends [find_timing_paths -from $pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack]
    set starts {}
    set failing 0
    foreach path_end $ends {
      dict set starts [get_full_name [get_property $path_end startpoint]] 1
      if {[get_property $path_end slack] < 0} {
        incr failing
      }
    }
    if {[dict size $starts] != 48} {
      error "only [dict size $starts] of the adc_data$lane pins have a timed $side path"
    }
    set bus_slack [get_property [lindex $ends 0] slack]
    append row [format " %9.1f %8d" $bus_slack $failing]
    if {$failing} {
      lappend violations [format "adc_data%s %s slack %.1f ps on %d pins" $lane \
        [expr {$side eq "max" ? "setup" : "hold"}] $bus_slack $failing]
    }
  }
  puts $summary $row
  report_checks -from $pins -path_delay min_max -format full_clock_expanded -fields {slew cap input_pin} -digits 1 \
    >> $flat_reports/adc_data_paths.txt
}

# lane input slew
# The lanes' models limit the slew at their input pins, but the slew that the kit limits is the one at the first kit
# cells inside a lane, after the lane's own wire from the pin. Each lane input is judged flat at the worst kit cell
# input that its net reaches inside the lane, against the kit's default max_transition, read from its Liberty.
set kit_liberty $liberty_dir/asap7sc7p5t_INVBUF_RVT_${flat_corner}_nldm_220122.lib.gz
set kit_slew_limit ""
set file [open "|gzip -dc $kit_liberty"]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $line -> kit_slew_limit]} {
    break
  }
}
catch {close $file}
if {$kit_slew_limit eq ""} {
  error "$kit_liberty gives no default_max_transition"
}
set lane_inputs {}
foreach lane $flat_lanes {
  foreach pin [get_pins $lane/* -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    set inner [get_nets -quiet "$lane/$name"]
    if {[llength $inner] != 1 || [get_full_name $inner] ne "$lane/$name"} {
      error "no net inside $lane for its input [get_full_name $pin]"
    }
    set worst -1.0
    set worst_pin ""
    foreach load [get_pins -quiet -of_objects $inner -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $load]
      }
    }
    if {$worst_pin eq ""} {
      error "[get_full_name $pin] reaches no cell inside $lane"
    }
    lappend lane_inputs [list [get_full_name $pin] $worst $worst_pin]
  }
}
set lane_inputs [lsort -real -decreasing -index 1 $lane_inputs]
set over {}
foreach entry $lane_inputs {
  if {[lindex $entry 1] > $kit_slew_limit} {
    lappend over $entry
  }
}
puts $summary ""
puts $summary "lane input slew, worst kit cell input inside the lane, limit $kit_slew_limit ps"
puts $summary "  [llength $lane_inputs] lane input pins, [llength $over] over the limit; the worst:"
foreach entry [lrange $lane_inputs 0 9] {
  puts $summary [format "  %-32s %7.1f ps at %s" {*}$entry]
}
if {[llength $over]} {
  lappend violations [format "%d lane inputs over the kit's %s ps at their first cells, worst %s %.1f ps" \
    [llength $over] $kit_slew_limit [lindex $over 0 0] [lindex $over 0 1]]
}

# verdict
# Any path group, converter bus or lane input slew beyond its limit fails the session once every report is written.
puts $summary ""
puts $summary "verdict"
if {[llength $violations]} {
  foreach violation $violations {
    puts $summary "  FAIL $violation"
  }
} else {
  puts $summary "  PASS every path group and converter bus at 0 ps or more, every lane input within the kit's slew limit"
}

set elapsed [expr {[clock seconds] - $flat_started}]
puts $summary ""
puts $summary "session time $elapsed s"
close $summary

# report sections
# A report that lost a section fails the run, like one that could not be written.
set sections {inputs parasitics {path groups} {worst setup endpoints} {worst hold endpoints} {converter bus}
  {lane input slew} verdict}
set file [open $flat_reports/summary.txt]
set summary_text [read $file]
close $file
foreach section $sections {
  if {![regexp -line "^$section" $summary_text]} {
    error "summary.txt lacks its section $section"
  }
}
foreach report {setup_paths hold_paths adc_data_paths} {
  set file [open $flat_reports/$report.txt]
  set text [read $file]
  close $file
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "$report.txt holds no path"
  }
}
puts -nonewline $summary_text
if {[llength $violations]} {
  error "flat timing fails in mode $flat_mode at $flat_corner: [join $violations {, }]"
}
