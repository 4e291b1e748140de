# Scan control trees at global route

# The functional constraints hold scan_en and scan_mode constant, and repair_design leaves a constant net as it is,
# so the scan enable's repeaters and the enable pins of the SRAM clock gates, which the tree step moves beside
# their SRAMs, were left up to 402 ps against the 320 ps slew limit (run top-route5). Both controls are freed for
# one more repair with global-route parasitics, and held again before the database is written.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# That repair undid some of the hold repair before it: run top-r14c ended this stage at -20.0 ps hold at FF on eight
# scan inputs of the readback buffer, with the flow's repair at +15.0 ps just before, and the routed top kept -15.8
# ps at sign-off. Hold is repaired again, with the flow's margin, before the cells are legalized.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The incremental route rips up only the changed nets, and stops the stage if it leaves any overflow (GRT-0116).
# Allowed to end with overflow it writes no congestion report (GRT-0115 only), and a full route in its place ended
# with no overflow but detoured the receiver's command nets to -202.5 ps at SS (run top-r14-grt6), so it stays strict.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_controls.rpt
estimate_parasitics -global_routing

source $::env(TOP_FLOW_DIR)/layout_report.tcl
