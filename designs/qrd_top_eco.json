{
  "top": "qrd_top",
  "files": [
    "build/eco/src/rtl/qrd_pkg.sv",
    "build/eco/src/rtl/cdc_sync.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/qrd_capture_fifo.sv",
    "build/eco/src/rtl/qrd_lane_control.sv",
    "build/eco/src/rtl/qrd_integrator.sv",
    "build/eco/src/rtl/qrd_classifier_tone.sv",
    "build/eco/src/rtl/qrd_classifier.sv",
    "build/eco/src/rtl/qrd_tracker.sv",
    "build/eco/src/rtl/qrd_lane_registers.sv",
    "build/eco/src/rtl/qrd_lane.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_kernel.sv",
    "build/eco/src/rtl/sram_history.sv",
    "build/eco/src/rtl/qrd_seq_receiver.sv",
    "build/eco/src/rtl/qrd_config.sv",
    "build/eco/src/rtl/qrd_kernel_ctrl.sv",
    "build/eco/src/rtl/qrd_history_ctrl.sv",
    "build/eco/src/rtl/qrd_event_former.sv",
    "build/eco/src/rtl/qrd_packet_queue.sv",
    "build/eco/src/rtl/qrd_readback.sv",
    "build/eco/src/rtl/qrd_dec_slice.sv",
    "build/eco/src/rtl/qrd_output_arbiter.sv",
    "build/eco/src/rtl/qrd_top.sv"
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
    "files": ["build/eco/src/tb/qrd_tb.sv"],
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
