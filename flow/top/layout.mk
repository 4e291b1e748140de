# qrd_top from the placed database on. The stages up to placement read config.mk alone, so that a change here reruns
# only the stages from the clock tree on.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The SRAM and lane clock pins are taken off the tree while it is built. The SRAMs go back TOP_MACRO_OFFSET (ps at SS)
# ahead of the registers, and each lane TOP_LANE_INSERTION ahead: the mean core_clk arrival at the routed lane's
# registers from its pin at SS with its own parasitics (198 to 269 ps, mean 239 ps, run lane-r14).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The top's registers stand thinly between the macros, and leaf clusters of up to 50 um left 677 of its 2,231
# clock pins over the 60 ps slew limit at TT (up to 115 ps, run top-route4). Smaller clusters keep leaf nets short.
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export TOP_LEAF_SPAN = 30
export TOP_DETOUR_REACH = 20
export TOP_DETOUR_GAIN = 40
export TOP_BALANCE_QUANTILE = 0.99
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_MACRO_OFFSET = 100
# The margin is the offset built with placement parasitics beyond the plan. In release 1.3's top the SRAM branches came
# 16 to 33 ps too late against the registers once routed and extracted (run top-route7), and 25 ps served. Release
# 1.4's top holds its registers in the end columns, and there the routed register tree came out later instead: built
# at 122 to 126 ps, the offsets were 131.0 to 168.3 ps at SS and 79.3 to 111.3 ps at FF after routing, the western
# SRAMs, furthest from the clock mux, the earliest (run top-r14b), and the ECO stage's Vt swaps, worth about 32 ps at
# SS and 10 at FF, left 10 of 16 outside the plan. At -25 ps the routed offsets should come to about 82 to 119 ps at
# SS, inside the plan, with the western SRAMs' FF offsets left for the swaps.
export TOP_MACRO_MARGIN = -25
export TOP_LANE_INSERTION = 240
# repair after the clock tree and at global route keeps 20 ps of setup in hand
export SETUP_SLACK_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl
# After global route's repair, the clock tree is balanced again on the routed wires (grt_clock_balance.tcl), and the
# scan controls are repaired (grt_scan_controls.tcl). A lane's registers come TOP_GRT_LANE_INSERTION after its pin at
# SS with the 5% derate: in run top-rel14 they were 27 ps later than release 1.4's tree step counted with
# TOP_LANE_INSERTION, the top's registers 44 ps later, and the lanes led by 47.8 ps, so 244 ps is taken. The SRAMs are
# padded to no more than the plan ahead of the registers, and the ECO stage trims them on the routed wires.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl
export TOP_GRT_LANE_INSERTION = 244
export TOP_GRT_MACRO_MARGIN = 0
