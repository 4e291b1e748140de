# qrd_lane from the placed database to GDS. The stages up to placement read config.mk alone, so that a change here
# reruns only the stages from the clock tree on.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# Port budgets follow the built tree, so the constraints are read again after it and timing is repaired then.
export PRE_CTS_TCL = $(LANE_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# final report
export POST_FINAL_REPORT_TCL = $(LANE_FLOW_DIR)/final_timing.tcl
