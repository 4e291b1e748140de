# qrd_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk
# The five clock muxes select scan_clk, so this one clock reaches the top's tree and every lane's two trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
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

# The SRAMs have only a typical view, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# In test mode the clock muxes select scan_clk and the reset synchronizers pass their pins through.
set_case_analysis 1 [get_ports scan_mode]
# While shifting every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional inputs and outputs
# Shift uses none of them. The tester holds them with the chains' budget.
set functional_inputs [get_ports {seq_valid seq_data* seq_last dec_ready adc_data*}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set functional_outputs [get_ports {seq_ready dec_valid dec_data* dec_last outcome_valid outcome_data*}]
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# resets
# The resets reach the flops straight from the pins in test mode and are held by the tester while shifting. They
# keep a bound of one shift period, with no hold check.
set resets [get_ports {core_rst_n adc_rst_n*}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
