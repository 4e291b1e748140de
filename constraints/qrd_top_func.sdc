# qrd_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# converter clocks
# Each adc_clkN reaches only lane N, through its clock mux in the south band.
foreach lane {0 1 2 3} {
  create_clock -name adc_clk$lane -period 2000 [get_ports adc_clk$lane]
}
set_clock_uncertainty -setup 60 [get_clocks adc_clk*]
set_clock_uncertainty -hold 10 [get_clocks adc_clk*]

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

# Scan is off in functional use, so the clock muxes select the functional clocks and every chain is idle.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is low in functional use, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# sequencer stream
set core [at_mean_arrival core_clk]
set sequencer_inputs [get_ports {seq_valid seq_data* seq_last}]
set_input_delay {*}$core -max 450 $sequencer_inputs
set_input_delay {*}$core -min 0 $sequencer_inputs
set_output_delay {*}$core -max 450 [get_ports seq_ready]
set_output_delay {*}$core -min 0 [get_ports seq_ready]

# decoder stream
set_input_delay {*}$core -max 500 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data* dec_last}]
set_output_delay {*}$core -max 500 $decoder_outputs
set_output_delay {*}$core -min 0 $decoder_outputs

# outcome bus
set outcome_outputs [get_ports {outcome_valid outcome_data*}]
set_output_delay {*}$core -max 550 $outcome_outputs
set_output_delay {*}$core -min 0 $outcome_outputs

# converter buses
# Timed against the adc_clkN pin. The converter settles a word at most 900 ps after the edge that launches it and
# holds it 200 ps past the next edge (Alzey-QRD interface, Capture and alignment).
foreach lane {0 1 2 3} {
  set_input_delay -clock adc_clk$lane -max 900 [get_ports adc_data$lane*]
  set_input_delay -clock adc_clk$lane -min 200 [get_ports adc_data$lane*]
}

# scan ports
# Idle in functional use. Bits 0 and 1 are the top's chains, lane N has bits 2+5N to 6+5N, and the last of these
# runs on adc_clkN. They get the sequencer's budget against their chain's clock.
set core_chains {}
for {set bit 0} {$bit < 22} {incr bit} {
  if {$bit < 2 || ($bit - 2) % 5 != 4} {
    lappend core_chains $bit
  }
}
set_input_delay {*}$core -max 450 [get_ports [lmap bit $core_chains {string cat "scan_in\[" $bit "\]"}]]
set_input_delay {*}$core -min 0 [get_ports [lmap bit $core_chains {string cat "scan_in\[" $bit "\]"}]]
set_output_delay {*}$core -max 450 [get_ports [lmap bit $core_chains {string cat "scan_out\[" $bit "\]"}]]
set_output_delay {*}$core -min 0 [get_ports [lmap bit $core_chains {string cat "scan_out\[" $bit "\]"}]]
foreach lane {0 1 2 3} {
  set bit [expr {6 + 5 * $lane}]
  set_input_delay -clock adc_clk$lane -max 450 [get_ports "scan_in\[$bit\]"]
  set_input_delay -clock adc_clk$lane -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay -clock adc_clk$lane -max 450 [get_ports "scan_out\[$bit\]"]
  set_output_delay -clock adc_clk$lane -min 0 [get_ports "scan_out\[$bit\]"]
}

# resets
# Every reset is asserted asynchronously and released through a synchronizer in each domain that it resets, in the
# top and inside each lane. Each is bounded at one period of the domain it resets, with no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock adc_clk$lane 0 [get_ports adc_rst_n$lane]
  set_max_delay 2000 -ignore_clock_latency -from [get_ports adc_rst_n$lane]
  set_false_path -hold -from [get_ports adc_rst_n$lane]
}
