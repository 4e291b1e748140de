# qrd_lane, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk
# In shift the top's clock muxes drive scan_clk into both clock pins, so one clock reaches both trees.
create_clock -name scan_clk -period 10000 [get_ports {core_clk adc_clk}]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift selects the scan inputs of every flop and opens the clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# chains
# The chains run from top pins through top wire only: 2000 ps of the period for each side of the lane, and no
# earliest change before the top's own registers could see one.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2000 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$scan -min 30 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional inputs and outputs
# Shift uses none of them, and they keep the functional budgets against scan_clk.
set_input_delay {*}$scan -max 330 [get_ports kernel_data*]
set_input_delay {*}$scan -min 100 [get_ports kernel_data*]
set registered_inputs [get_ports {ctl_arm ctl_valid ctl_first ctl_last cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$scan -max 200 $registered_inputs
set_input_delay {*}$scan -min 30 $registered_inputs
set registered_outputs [get_ports {cfg_rvalid cfg_rdata* res_valid res_outcome* res_score* res_status}]
set_output_delay {*}$scan -max 270 $registered_outputs
set_output_delay {*}$scan -min 0 $registered_outputs

# converter bus
# Timed against the clock pin: valid 1,150 ps after the launching edge, within the 4.0 ns shift budget of every
# port in *Alzey-QRD integration notes*, section Port budgets. The functional constraints time 950 ps instead.
set_input_delay -clock scan_clk -max 1150 [get_ports adc_data*]
set_input_delay -clock scan_clk -min 150 [get_ports adc_data*]

# resets
# Both resets are asynchronous and end only at the reset synchronizers, which are not in the chains. They keep a
# bound of one shift period, with no hold check.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n adc_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]
