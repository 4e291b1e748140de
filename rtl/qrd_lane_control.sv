// Lane boundary registers for the kernel word and window control, the integrator clock gate and FIRST_SAMPLE.
// The weight register takes the kernel pins with no logic in front, because the macro read already fills most of
// that cycle. It sits on the gated clock, which the registered ctl_arm opens one edge ahead of the first weight load
// and keeps open to the last product load of the readout. The snapshot has its own gate in the integrator.
module qrd_lane_control
  import qrd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [KERNEL_USED_BITS-1:0] kernel_data,
  input  logic                        ctl_arm,
  input  logic                        ctl_valid,
  input  logic                        ctl_first,
  input  logic                        ctl_last,
  input  logic [2*SAMPLE_BITS-1:0]    sample_pair,
  output logic                        datapath_clk,
  output logic [KERNEL_USED_BITS-1:0] weights,
  output logic                        window_first,
  output logic                        window_last,
  output logic                        lane_idle,
  output logic [2*SAMPLE_BITS-1:0]    first_sample
);

  logic arm;
  logic valid;
  logic first;
  logic last;
  logic before_first;

  // window control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      valid <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      arm <= ctl_arm;
      valid <= ctl_valid;
      first <= ctl_first;
      last <= ctl_last;
    end
  end

  assign window_first = valid & first;
  assign window_last = valid & last;
  assign lane_idle = ~arm;

  // integrator clock gate
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (arm),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // weight register
  always_ff @(posedge datapath_clk) begin
    weights <= kernel_data;
  end

  // first sample of a readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_first <= 1'b1;
      first_sample <= '0;
    end else begin
      before_first <= ~arm | (before_first & ~window_first);
      if (before_first & window_first) begin
        first_sample <= sample_pair;
      end
    end
  end

endmodule
