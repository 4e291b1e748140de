{
  "top": "qrd_top",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_kept.sv",
    "rtl/clock_gate.sv",
    "rtl/qrd_capture_fifo.sv",
    "rtl/qrd_lane_control.sv",
    "rtl/qrd_integrator.sv",
    "rtl/qrd_score_multiplier.sv",
    "rtl/qrd_classifier.sv",
    "rtl/qrd_tracker.sv",
    "rtl/qrd_lane_registers.sv",
    "rtl/qrd_lane.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_kernel.sv",
    "rtl/sram_history.sv",
    "rtl/qrd_seq_receiver.sv",
    "rtl/qrd_config.sv",
    "rtl/qrd_kernel_ctrl.sv",
    "rtl/qrd_history_ctrl.sv",
    "rtl/qrd_event_former.sv",
    "rtl/qrd_packet_queue.sv",
    "rtl/qrd_readback.sv",
    "rtl/qrd_dec_slice.sv",
    "rtl/qrd_output_arbiter.sv",
    "rtl/qrd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "adc_clk0", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "adc_clk1", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "adc_clk2", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "adc_clk3", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n0", "active": "low", "sync": false},
    {"port": "adc_rst_n1", "active": "low", "sync": false},
    {"port": "adc_rst_n2", "active": "low", "sync": false},
    {"port": "adc_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "qrd_tb",
    "files": ["tb/qrd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=windows", "+test=config", "+test=triggers", "+test=stall", "+test=core_reset", "+test=adc_reset", "+test=reset_order", "+test=clock_stop", "+test=readback_edge"]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "qrd_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/qrd_top_func.sdc"]},
  "goal": {"figure": "bench_lane_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
