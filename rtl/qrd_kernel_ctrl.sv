// Kernel macro controller of one lane.
// A started readout waits out the lane's trigger delay, raises ctl_arm, and then steps the address register
// through words 0 to L-1 once per window with no gap between windows. The address register feeds the macro
// directly and the macro's read data goes straight into the lane's weight register, so the window control
// is delayed by two registers to reach the lane pins with its word. Kernel writes and readback reads use
// the same address register while the lane is idle.
module qrd_kernel_ctrl
  import qrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [DELAY_BITS-1:0] delay,
  input  logic [7:0]            window_length_m1,
  input  logic [15:0]           windows_m1,
  input  logic                  write,
  input  logic                  read,
  input  logic [7:0]            address,
  output logic                  sram_ce,
  output logic                  sram_we,
  output logic [7:0]            sram_addr,
  output logic                  read_done,
  output logic                  ctl_arm,
  output logic                  ctl_valid,
  output logic                  ctl_first,
  output logic                  ctl_last
);

  logic                  waiting;
  logic                  armed;
  logic                  running;
  logic [DELAY_BITS-1:0] wait_count;
  logic [15:0]           windows_left;
  logic                  readback_read;

  logic waiting_next;
  logic armed_next;
  logic running_next;
  logic window_end;
  logic readout_end;

  // readout sequence
  assign window_end = sram_addr == window_length_m1;
  assign readout_end = window_end && (windows_left == 16'd0);

  always_comb begin
    waiting_next = waiting;
    armed_next = 1'b0;
    running_next = running;
    if (start) begin
      waiting_next = delay != '0;
      armed_next = delay == '0;
    end else if (waiting && (wait_count == '0)) begin
      waiting_next = 1'b0;
      armed_next = 1'b1;
    end
    if (armed) begin
      running_next = 1'b1;
    end else if (running && readout_end) begin
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      armed <= 1'b0;
      running <= 1'b0;
      wait_count <= '0;
      windows_left <= '0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
      readback_read <= 1'b0;
      read_done <= 1'b0;
      ctl_arm <= 1'b0;
      ctl_valid <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last <= 1'b0;
    end else begin
      waiting <= waiting_next;
      armed <= armed_next;
      running <= running_next;

      if (start) begin
        wait_count <= delay - 1'b1;
        windows_left <= windows_m1;
      end else if (waiting) begin
        wait_count <= wait_count - 1'b1;
      end else if (running && window_end) begin
        windows_left <= windows_left - 1'b1;
      end

      // address register, the first stage of the fixed kernel read
      if (write || read || armed) begin
        sram_addr <= armed ? 8'd0 : address;
      end else if (running) begin
        sram_addr <= window_end ? 8'd0 : sram_addr + 1'b1;
      end
      sram_ce <= write || read || running_next;
      sram_we <= write;
      readback_read <= read;
      read_done <= readback_read;

      // window control, second stage, in step with the macro's read data
      ctl_valid <= running;
      ctl_first <= running && (sram_addr == 8'd0);
      ctl_last <= running && window_end;
      ctl_arm <= armed_next || running_next || running;
    end
  end

endmodule
