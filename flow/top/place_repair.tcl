# Setup repair before detailed placement, as in the lane

# The scan controls are held again, so that their trees stay out of the functional repair.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

estimate_parasitics -placement

# Long wires to the lanes' inputs
# The placement estimate puts too little of a long wire's own slew at its far loads, so the configuration bus, one
# buffer driving 234 um along the tops of the four lanes, passed the repair above and reached 908 ps at a lane's
# first cell once routed (run top-r142d, flat timing). Every signal net gets repeaters at most TOP_PLACE_MAX_WIRE um
# apart, before the setup repair.
repair_design -max_wire_length $::env(TOP_PLACE_MAX_WIRE) -slew_margin 20 -verbose
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN) -repair_tns $::env(TOP_PLACE_TNS_PERCENT) -skip_last_gasp -verbose
