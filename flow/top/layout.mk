# qrd_top from the placed database on. The stages up to placement read config.mk alone, so that a change here reruns
# only the stages from the clock tree on.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The lane core_clk pins are sinks that the tree reaches early by the insertion delay in the lane's Liberty. The
# SRAMs are taken off the tree while it is built and put back TOP_MACRO_OFFSET (ps at SS) ahead of the registers.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_MACRO_OFFSET = 100

# global route
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/layout_report.tcl
