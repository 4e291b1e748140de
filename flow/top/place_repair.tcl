# Setup repair before detailed placement, as in the lane

# The scan controls are held again, so that their trees stay out of the functional repair.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN) -repair_tns $::env(TOP_PLACE_TNS_PERCENT) -skip_last_gasp -verbose
