# Pin sides: converter ports south under their lane, sequencer west, decoder and outcome east, the rest north

source [file normalize [file dirname [info script]]/outline.tcl]
set outline [top_outline]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lane_width [dict get $outline lane_width]
set lane_height [dict get $outline lane_height]
set west [expr {[$die xMin] / $microns + [dict get $outline edge]}]
set pitch [dict get $outline pitch]

# converter ports
# Each lane's bus, clock and reset stay within its own width, so the band under it holds only its own buffers.
for {set lane 0} {$lane < 4} {incr lane} {
  set left [expr {$west + $lane * $pitch}]
  set right [expr {$left + $lane_width}]
  set_io_pin_constraint -pin_names [get_ports [list adc_data${lane}* adc_clk$lane adc_rst_n$lane]] \
    -region bottom:$left-$right
}

# streams
# Both streams enter and leave above the lanes, beside the receiver at the west end and the arbiter at the east end.
set stream_bottom [expr {[$die yMin] / $microns + [dict get $outline band] + $lane_height}]
set stream_top [expr {[$die yMax] / $microns - $::env(TOP_NORTH_MARGIN)}]
set_io_pin_constraint -pin_names [get_ports seq_*] -region left:$stream_bottom-$stream_top
set_io_pin_constraint -pin_names [get_ports {dec_* outcome_*}] -region right:$stream_bottom-$stream_top

# clocks, reset and test
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n scan_*}] -region top:*

place_pins -hor_layers M4 -ver_layers M5
