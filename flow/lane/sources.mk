# lane RTL, package first
LANE_MODULES = qrd_pkg cdc_sync reset_sync clock_gate qrd_capture_fifo qrd_lane_control qrd_integrator \
  qrd_score_multiplier qrd_classifier qrd_tracker qrd_lane_registers qrd_lane
