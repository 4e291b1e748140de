// History macro controller of one lane.
// A lane result is written at the current round index in the cycle after it arrives. A readback read that
// meets a write waits one cycle in a pending register, which is enough because results of one lane are at
// least 16 cycles apart.
module qrd_history_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic [7:0] round,
  input  logic       read,
  input  logic [7:0] index,
  output logic       sram_ce,
  output logic       sram_we,
  output logic [7:0] sram_addr,
  output logic       read_done
);

  logic       pending;
  logic [7:0] pending_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
      read_done <= 1'b0;
    end else begin
      pending <= write && read;
      sram_ce <= write || read || pending;
      sram_we <= write;
      read_done <= sram_ce && !sram_we;
      if (write) begin
        sram_addr <= round;
      end else if (pending) begin
        sram_addr <= pending_index;
      end else if (read) begin
        sram_addr <= index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      pending_index <= index;
    end
  end

endmodule
