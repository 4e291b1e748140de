# Global-route hook: the clock balance on the routed wires, then the scan control repair
source $::env(TOP_FLOW_DIR)/grt_clock_balance.tcl
source $::env(TOP_FLOW_DIR)/grt_scan_controls.tcl
