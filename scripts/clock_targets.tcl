# Clock insertion, skew and scheduled offsets of qrd_top from its clock pins, flat with the lanes
# sta -no_splash -exit scripts/clock_targets.tcl, with the inputs of flat_timing.tcl (the mode is always func)
set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

# targets (ps)
# Insertion and skew are held to their limits at SS and reported at FF. The SRAM clock pins are scheduled offsets,
# left out of the skew and compared with the plan at both corners.
set insertion_limits {core_clk 600 adc_clk 350}
set skew_limits {core_clk 100 adc_clk 80}
set offset_plan [dict get {SS 100 FF 55} $flat_corner]
set offset_tolerance 20
set offset_limit 150

set verdicts {}
set report [open $flat_reports/clock_targets.txt w]
puts $report "qrd_top clock targets, corner $flat_corner (ps, late arrival with the 5% derate unless noted)"

proc verdict {judged met text} {
  global verdicts report
  set line "[expr {!$judged ? "INFO" : ($met ? "PASS" : "FAIL")}] $text"
  lappend verdicts $line
  puts $report $line
}

# arrivals
# Each register's clock pin with its late and early arrival of the active edge. Insertion counts from the loads
# of the clock port, which leaves out the outside driver that the constraints give the port. all_registers finds
# the registers that the clock's network reaches without regard to case analysis, which also gives core_clk the
# lanes' converter registers through the converter clock muxes' scan inputs, so a pin counts only where the
# clock arrives under the constraints.
proc arrivals {clock} {
  set found {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      if {$clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
        continue
      }
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      lappend found [list [get_full_name $pin] $late $early [get_property [get_cells -of_objects $pin] ref_name]]
    }
  }
  return $found
}

proc port_arrival {port} {
  set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
  set times [lmap pin $loads {get_property $pin arrival_max_rise}]
  return [tcl::mathfunc::min {*}$times]
}

proc spread {entries} {
  set late [lsort -real -index 1 $entries]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  return [list [lindex $late 0] [lindex $late end] [expr {$total / [llength $entries]}]]
}

proc describe {label entries source} {
  global report
  lassign [spread $entries] first last mean
  puts $report [format "  %-22s %6d  min %6.1f  mean %6.1f  max %6.1f  (%s)" $label [llength $entries] \
    [expr {[lindex $first 1] - $source}] [expr {$mean - $source}] [expr {[lindex $last 1] - $source}] [lindex $last 0]]
}

# core_clk
set source [port_arrival core_clk]
set top {}
set lanes {}
set rams {}
foreach entry [arrivals core_clk] {
  lassign $entry pin late early cell
  if {[string match fakeram_* $cell]} {
    lappend rams $entry
  } elseif {[regexp {^(u_lane\d)/} $pin -> lane]} {
    dict lappend lanes $lane $entry
  } else {
    lappend top $entry
  }
}
if {![llength $top] || [dict size $lanes] != 4 || [llength $rams] != 8} {
  error "core_clk reaches [llength $top] top registers, [dict size $lanes] lanes and [llength $rams] SRAMs"
}
set registers $top
dict for {lane entries} $lanes {
  lappend registers {*}$entries
}
set clocked [expr {[llength $registers] + [llength $rams]}]

puts $report ""
puts $report [format "core_clk from its pin (port load at %.1f ps)" $source]
describe "top registers" $top $source
dict for {lane entries} $lanes {
  describe "$lane registers" $entries $source
}
lassign [spread $registers] first last
set insertion [expr {[lindex $last 1] - $source}]
set skew [expr {[lindex $last 1] - [lindex $first 1]}]
set limit [dict get $insertion_limits core_clk]
verdict [expr {$flat_corner eq "SS"}] [expr {$insertion <= $limit}] \
  [format "core_clk insertion %.1f ps, limit %d at SS" $insertion $limit]
set limit [dict get $skew_limits core_clk]
verdict [expr {$flat_corner eq "SS"}] [expr {$skew <= $limit}] [format "core_clk skew %.1f ps, limit %d at SS" $skew $limit]
puts $report "  earliest [lindex $first 0], latest [lindex $last 0]"

# scheduled offsets
# An offset counts from the mean arrival at the top's registers, each pin taken midway between its early and late
# arrival as the port budgets take it, to the SRAM clock pin taken the same way.
set total 0.0
foreach entry $top {
  set total [expr {$total + ([lindex $entry 1] + [lindex $entry 2]) / 2}]
}
set top_mean [expr {$total / [llength $top]}]
puts $report ""
puts $report [format "scheduled offsets, planned %s ps early at %s, within %s ps, at most %s ps" $offset_plan $flat_corner \
  $offset_tolerance $offset_limit]
puts $report [format "  mean arrival at the top registers %.1f ps" $top_mean]
foreach entry [lsort -index 0 $rams] {
  lassign $entry pin late early
  set offset [expr {$top_mean - ($late + $early) / 2}]
  set met [expr {abs($offset - $offset_plan) <= $offset_tolerance && abs($offset) <= $offset_limit}]
  set side [expr {$offset >= 0 ? "early" : "late"}]
  verdict 1 $met [format "offset %s %.1f ps %s, planned %d early" $pin [expr {abs($offset)}] $side $offset_plan]
}

# adc_clkN
foreach lane {0 1 2 3} {
  set clock adc_clk$lane
  set source [port_arrival $clock]
  set registers [arrivals $clock]
  if {![llength $registers]} {
    error "$clock reaches no register"
  }
  puts $report ""
  puts $report [format "%s from its pin (port load at %.1f ps)" $clock $source]
  describe "registers" $registers $source
  incr clocked [llength $registers]
  lassign [spread $registers] first last
  set insertion [expr {[lindex $last 1] - $source}]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  set limit [dict get $insertion_limits adc_clk]
  verdict [expr {$flat_corner eq "SS"}] [expr {$insertion <= $limit}] \
    [format "%s insertion %.1f ps, limit %d at SS" $clock $insertion $limit]
  set limit [dict get $skew_limits adc_clk]
  verdict [expr {$flat_corner eq "SS"}] [expr {$skew <= $limit}] [format "%s skew %.1f ps, limit %d at SS" $clock $skew $limit]
}

# unclocked registers
# A register that no clock reaches would drop out of every figure above.
set all [llength [all_registers -clock_pins]]
puts $report ""
verdict 1 [expr {$clocked == $all}] "$clocked of $all registers and SRAMs clocked by core_clk or adc_clkN"

puts $report ""
puts $report "session time [expr {[clock seconds] - $flat_started}] s"
close $report

set file [open $flat_reports/clock_targets.txt]
puts -nonewline [read $file]
close $file
set misses [llength [lsearch -all $verdicts FAIL*]]
if {$misses} {
  puts "clock targets: $misses missed"
  exit 1
}
puts "clock targets: all met"
