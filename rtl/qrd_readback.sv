// Readback slot.
// One readback packet is held from its request until its last beat has left the decoder port. Top
// registers fill it at once. Lane registers, kernel words and history words fill it when their data
// arrives, and only then is the packet offered to the arbiter.
module qrd_readback
  import qrd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               request,
  input  logic                               request_now,
  input  logic [31:0]                        register_data,
  input  logic [7:0]                         request_opcode,
  input  logic [7:0]                         request_address,
  input  logic [2:0]                         request_unit,
  input  logic [LANES-1:0]                   lane_rvalid,
  input  logic [LANES-1:0][31:0]             lane_rdata,
  input  logic [LANES-1:0]                   kernel_done,
  input  logic [LANES-1:0][KERNEL_BITS-1:0]  kernel_rdata,
  input  logic [LANES-1:0]                   history_done,
  input  logic [LANES-1:0][HISTORY_BITS-1:0] history_rdata,
  input  logic                               sent,
  input  logic                               release_slot,
  output logic                               busy,
  output logic                               ready,
  output logic                               three_beats,
  output logic [63:0]                        header,
  output logic [KERNEL_BITS-1:0]             data
);

  logic       taken;
  logic       filled;
  logic       handed;
  logic [7:0] opcode;
  logic [7:0] address;
  logic [2:0] unit;

  // data gather
  logic                   strobe;
  logic [KERNEL_BITS-1:0] gathered;

  always_comb begin
    strobe = 1'b0;
    gathered = '0;
    for (int l = 0; l < LANES; l++) begin
      strobe = strobe | lane_rvalid[l] | kernel_done[l] | history_done[l];
      gathered = gathered
               | ({KERNEL_BITS{lane_rvalid[l]}} & KERNEL_BITS'(lane_rdata[l]))
               | ({KERNEL_BITS{kernel_done[l]}} & kernel_rdata[l])
               | ({KERNEL_BITS{history_done[l]}} & KERNEL_BITS'(history_rdata[l]));
    end
  end

  // slot state
  // The slot is free again in the cycle of its release, as a queue place is, so a request at the next edge takes it.
  assign busy = taken && !release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      filled <= 1'b0;
      handed <= 1'b0;
    end else if (request) begin
      taken <= 1'b1;
      filled <= request_now;
      handed <= 1'b0;
    end else if (release_slot) begin
      taken <= 1'b0;
      filled <= 1'b0;
      handed <= 1'b0;
    end else begin
      if (busy && strobe) begin
        filled <= 1'b1;
      end
      if (sent) begin
        handed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      opcode <= request_opcode;
      address <= request_address;
      unit <= request_unit;
    end
    if (request && request_now) begin
      data <= KERNEL_BITS'(register_data);
    end else if (busy && !filled && strobe) begin
      data <= gathered;
    end
  end

  assign ready = filled && !handed;
  assign three_beats = opcode == OP_KERNEL_READ;
  assign header = {PKT_READBACK, opcode, address, 5'd0, unit, 32'd0};

endmodule
