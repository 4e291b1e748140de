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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_again.rpt
estimate_parasitics -global_routing

source $::env(TOP_FLOW_DIR)/layout_report.tcl
