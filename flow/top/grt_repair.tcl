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
# With the repairs of release 1.4.2 the first route needed 10 extra iterations, with its horizontal overflow over
# the macro stacks between lanes 1 and 2 and between lanes 2 and 3, and the incremental route after global route's
# slew repair (794 buffers in 435 nets) ended with overflow (run top-r142a). The straps' own tracks are blocked
# apart from this reduction, so it is 5%.
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.05

# Against the routed top's extraction, global route's repair left 57 pins at SS over the 320 ps slew limit, up to
# 388 ps (run top-route4), so this stage's repair keeps 20% of slew in hand. Hold is repaired with the flow's
# margin.
set ::env(SLEW_MARGIN) 20
