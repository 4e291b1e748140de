# Clock wires and repair margins of the global-route stage

# clock wires
# The tree is built and balanced with M5's resistance (pre_cts.tcl), but the router put the leaf nets on M2 and M3,
# at about twice that, and the extracted clocks then spread further than the builder planned (run top-route5).
# The clock nets are routed on M4 and above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# upper layers
# With the receiver in the westmost column and the event former and arbiter in the eastmost, the lanes' results and
# configuration buses cross the die on M6, and at the platform's 25% reduction of every layer global routing ended
# with one overflow on M6 after 30 extra iterations (run top-r14-grt1). M6 and M7 hold no cell or macro pin, so little
# of their capacity goes to pin access, and their reduction was 15%. With it the first route of run top-r14-grt6
# needed 11 extra iterations, and the incremental route after the scan control repair ended with overflow over the
# macros, where M6 is the only horizontal layer. Only the power straps stand on M6 and M7, so their reduction was 10%.
# With the repairs of release 1.4.2 the incremental route after global route's slew repair (794 buffers in 435 nets)
# ended with overflow at 10% and at 5% (runs top-r142a and top-r142b), and in trial routes of the same clock tree
# also with the slew repair's margin at 0 or the lower layers at 15%. With M6 and M7 not reduced at all the first
# route ran on M6 where it had detoured, the repair found 363 slew violations instead of 468, and the incremental
# route ended clean, so M6 and M7 keep their whole capacity here.
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.0

# Against the routed top's extraction, global route's repair left 57 pins at SS over the 320 ps slew limit, up to
# 388 ps (run top-route4), so this stage's repair keeps 20% of slew in hand. Hold is repaired with the flow's
# margin.
set ::env(SLEW_MARGIN) 20
