module qrd_top
  import qrd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out,
  input  logic                    adc_clk0,
  input  logic                    adc_clk1,
  input  logic                    adc_clk2,
  input  logic                    adc_clk3,
  input  logic                    adc_rst_n0,
  input  logic                    adc_rst_n1,
  input  logic                    adc_rst_n2,
  input  logic                    adc_rst_n3,
  input  logic [47:0]             adc_data0,
  input  logic [47:0]             adc_data1,
  input  logic [47:0]             adc_data2,
  input  logic [47:0]             adc_data3,
  input  logic                    seq_valid,
  output logic                    seq_ready,
  input  logic [63:0]             seq_data,
  input  logic                    seq_last,
  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [63:0]             dec_data,
  output logic                    dec_last,
  output logic                    outcome_valid,
  output logic [OUTCOME_BITS-1:0] outcome_data
);

endmodule
