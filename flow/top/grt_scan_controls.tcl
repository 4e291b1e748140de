# Scan control trees at global route

# The functional constraints hold scan_en and scan_mode constant, and repair_design leaves a constant net as it is,
# so the scan enable's repeaters and the enable pins of the SRAM clock gates, which the tree step moves beside
# their SRAMs, were left up to 402 ps against the 320 ps slew limit (run top-route5). Both controls are freed for
# one more repair with global-route parasitics, and held again before the database is written.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The incremental route rips up only the changed nets, and stops the stage if it leaves any overflow (GRT-0116).
# Allowed to end with overflow it writes no congestion report (GRT-0115 only), and a full route in its place ended
# with no overflow but detoured the receiver's command nets to -202.5 ps at SS (run top-r14-grt6), so it stays strict.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_controls.rpt
estimate_parasitics -global_routing

# Legalizing and rerouting the moved cells' nets, clock leaves among them, undoes some of the hold repair: run
# top-r14c ended this stage at -20.0 ps hold at FF on eight scan inputs of the readback buffer, with the flow's
# repair at +15.0 ps before it, and kept -15.8 ps at sign-off. A repair between this step's repair and the route
# found only 3 endpoints and left -17.6 ps (run top-r14d). So hold is repaired again on the new routes, with the
# flow's margin, and the added buffers are legalized and routed the same way.
#
# Paths from the input ports lose more. In run top-r142c they left this stage at +15.0 ps at FF, and the ECO stage's
# extraction of the routed top put 41 of them at down to -16.3 ps in the functional mode and 75 at down to -24.3 ps in
# shift (the sequencer inputs into the receiver and scan_in into the lanes), beyond what its Vt swaps can mend. For
# this repair their minimum input delays are lowered by 40 ps, and set back from the stage's own SDC before the
# database is written.
set port_hold_margin 40
set port_min_delays {}
set file [open $::env(RESULTS_DIR)/4_cts.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay (\S+) (.* -min .*\[get_ports \{(seq_|scan_in)[^\}]*\}\])$} $line -> value rest]} {
    lappend port_min_delays [list $value $rest]
  }
}
close $file
if {[llength $port_min_delays] != [llength [get_ports {seq_valid seq_data* seq_last scan_in*}]]} {
  error "4_cts.sdc gives [llength $port_min_delays] minimum input delays of the sequencer and scan inputs"
}
proc port_hold_slack {} {
  set path [find_timing_paths -from [get_ports {seq_valid seq_data* seq_last scan_in*}] -path_delay min]
  return [format %.1f [get_property [lindex $path 0] slack]]
}
puts "port hold margin: worst hold from the sequencer and scan inputs [port_hold_slack] ps before"
# A second set_input_delay of a port and clock adds to the first, so each is unset before it is set again.
proc port_min_delay {value rest} {
  if {![regexp {(-clock \[get_clocks \{[^\}]*\}\]).*(\[get_ports \{[^\}]*\}\])$} $rest -> clock ports]} {
    error "unread input delay: $rest"
  }
  eval unset_input_delay -min $clock $ports
  eval set_input_delay $value $rest
}
foreach entry $port_min_delays {
  port_min_delay [expr {[lindex $entry 0] - $port_hold_margin}] [lindex $entry 1]
}
puts "port hold margin: [port_hold_slack] ps with the inputs $port_hold_margin ps earlier"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "port hold margin: [port_hold_slack] ps after the repair"
foreach entry $port_min_delays {
  port_min_delay {*}$entry
}
puts "port hold margin: [port_hold_slack] ps with the inputs set back"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_again.rpt
estimate_parasitics -global_routing

source $::env(TOP_FLOW_DIR)/layout_report.tcl
