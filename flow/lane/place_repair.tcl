# Setup repair before detailed placement. The stock flow repairs timing only after the clock tree, but the lane's
# one-cycle datapaths must be close to closing here already, and repair takes longer later.

# scan_en was freed for its tree only. Held again, it keeps its fanout out of the functional repair.
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(LANE_PLACE_SETUP_MARGIN) -repair_tns $::env(LANE_PLACE_TNS_PERCENT) -skip_last_gasp -verbose
