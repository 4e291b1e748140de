// Channel partition: capture, integrator, classifier, tracker and registers of one feedline
module qrd_lane
  import qrd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    adc_clk,
  input  logic                    adc_rst_n,
  input  logic [47:0]             adc_data,
  input  logic [KERNEL_USED_BITS-1:0] kernel_data,
  input  logic                    ctl_arm,
  input  logic                    ctl_valid,
  input  logic                    ctl_first,
  input  logic                    ctl_last,
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [31:0]             cfg_rdata,
  output logic                    res_valid,
  output logic [TONES-1:0]        res_outcome,
  output logic [SCORE_BITS*TONES-1:0] res_score,
  output logic                    res_status,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  logic                               core_reset_n;
  logic                               adc_reset_n;
  logic [2*SAMPLE_BITS-1:0]           sample_pair;
  logic                               sample_ok;
  logic                               late;
  logic                               running;
  logic                               fill_error;
  logic                               lane_idle;
  logic                               datapath_clk;
  logic [KERNEL_USED_BITS-1:0]        weights;
  logic                               window_first;
  logic                               window_last;
  logic [2*SAMPLE_BITS-1:0]           first_sample;
  logic [ACC_BITS*TONES-1:0]          sum_i;
  logic [ACC_BITS*TONES-1:0]          sum_q;
  logic                               sum_marked;
  logic                               sum_valid;
  logic [ACC_BITS*TONES-1:0]          c0_i;
  logic [ACC_BITS*TONES-1:0]          c0_q;
  logic [ACC_BITS*TONES-1:0]          c1_i;
  logic [ACC_BITS*TONES-1:0]          c1_q;
  logic [SCORE_SHIFT_BITS*TONES-1:0]  score_shift;
  logic [TRACK_SHIFT_BITS*TONES-1:0]  track_shift;
  logic                               centroid_changed;
  logic [TONES-1:0]                   move_c0;
  logic [TONES-1:0]                   move_c1;
  logic [ACC_BITS*TONES-1:0]          moved_c0_i;
  logic [ACC_BITS*TONES-1:0]          moved_c0_q;
  logic [ACC_BITS*TONES-1:0]          moved_c1_i;
  logic [ACC_BITS*TONES-1:0]          moved_c1_q;
  logic                               marked_result;

  // resets
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  reset_sync u_adc_reset (
    .clk        (adc_clk),
    .rst_n      (adc_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (adc_reset_n)
  );

  // capture
  qrd_capture_fifo u_capture (
    .adc_clk         (adc_clk),
    .adc_rst_sync_n  (adc_reset_n),
    .adc_data        (adc_data),
    .core_clk        (core_clk),
    .core_rst_sync_n (core_reset_n),
    .lane_idle       (lane_idle),
    .sample_pair     (sample_pair),
    .sample_ok       (sample_ok),
    .late            (late),
    .running         (running),
    .fill_error      (fill_error)
  );

  // window control
  qrd_lane_control u_control (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .kernel_data  (kernel_data),
    .ctl_arm      (ctl_arm),
    .ctl_valid    (ctl_valid),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .sample_pair  (sample_pair),
    .datapath_clk (datapath_clk),
    .weights      (weights),
    .window_first (window_first),
    .window_last  (window_last),
    .lane_idle    (lane_idle),
    .first_sample (first_sample)
  );

  // integrate
  qrd_integrator u_integrator (
    .clk          (core_clk),
    .datapath_clk (datapath_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .weights      (weights),
    .sample_pair  (sample_pair),
    .sample_ok    (sample_ok),
    .window_first (window_first),
    .window_last  (window_last),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .sum_marked   (sum_marked),
    .sum_valid    (sum_valid)
  );

  // classify
  qrd_classifier u_classifier (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .sum_marked       (sum_marked),
    .sum_valid        (sum_valid),
    .c0_i             (c0_i),
    .c0_q             (c0_q),
    .c1_i             (c1_i),
    .c1_q             (c1_q),
    .score_shift      (score_shift),
    .centroid_changed (centroid_changed),
    .res_valid        (res_valid),
    .res_outcome      (res_outcome),
    .res_score        (res_score),
    .res_status       (res_status)
  );

  // track
  qrd_tracker u_tracker (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .sum_marked  (sum_marked),
    .sum_valid   (sum_valid),
    .c0_i        (c0_i),
    .c0_q        (c0_q),
    .c1_i        (c1_i),
    .c1_q        (c1_q),
    .track_shift (track_shift),
    .outcome     (res_outcome),
    .move_c0     (move_c0),
    .move_c1     (move_c1),
    .moved_c0_i  (moved_c0_i),
    .moved_c0_q  (moved_c0_q),
    .moved_c1_i  (moved_c1_i),
    .moved_c1_q  (moved_c1_q)
  );

  // registers
  assign marked_result = res_valid & res_status;

  qrd_lane_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .late             (late),
    .running          (running),
    .fill_error       (fill_error),
    .marked_result    (marked_result),
    .first_sample     (first_sample),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .move_c0          (move_c0),
    .move_c1          (move_c1),
    .moved_c0_i       (moved_c0_i),
    .moved_c0_q       (moved_c0_q),
    .moved_c1_i       (moved_c1_i),
    .moved_c1_q       (moved_c1_q),
    .c0_i             (c0_i),
    .c0_q             (c0_q),
    .c1_i             (c1_i),
    .c1_q             (c1_q),
    .score_shift      (score_shift),
    .track_shift      (track_shift),
    .centroid_changed (centroid_changed)
  );

  // The chains are stitched after placement. Until then scan_in is left open and scan_out is held at 0.
  assign scan_out = '0;

endmodule
