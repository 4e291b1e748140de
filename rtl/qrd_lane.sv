module qrd_lane
  import qrd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    adc_clk,
  input  logic                    adc_rst_n,
  input  logic [47:0]             adc_data,
  input  logic [KERNEL_BITS-1:0]  kernel_data,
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

endmodule
