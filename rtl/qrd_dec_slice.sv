// Decoder port register slice.
// A two-entry skid buffer placed beside the east pins, so that dec_ready reaches only these flops. The arbiter
// sees a registered ready, which is low exactly while the spare entry is full. Each beat carries the queue
// kind that its transfer frees, and the slice reports that kind at the edge after the beat leaves the port.
module qrd_dec_slice #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic                scan_mode,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_data,
  input  logic                in_last,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic [TAG_BITS-1:0] done_tag,
  output logic                empty,
  output logic                dec_valid,
  input  logic                dec_ready,
  output logic [63:0]         dec_data,
  output logic                dec_last
);

  logic                out_valid;
  logic [TAG_BITS-1:0] out_tag;
  logic                spare_valid;
  logic [63:0]         spare_data;
  logic                spare_last;
  logic [TAG_BITS-1:0] spare_tag;
  logic                take;
  logic                out_free;

  assign in_ready = !spare_valid;
  assign empty = !out_valid && !spare_valid;
  assign take = in_valid && in_ready;
  assign out_free = !out_valid || dec_ready;

  // port register, refilled from the spare entry first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      dec_data <= '0;
      dec_last <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || take;
      out_tag <= spare_valid ? spare_tag : (take ? in_tag : '0);
      dec_data <= spare_valid ? spare_data : in_data;
      dec_last <= spare_valid ? spare_last : in_last;
    end
  end

  // spare entry
  // The data follows the input whenever the entry is empty, so only its valid flop sees dec_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid ? !out_free : (take && !out_free);
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
      spare_last <= in_last;
      spare_tag <= in_tag;
    end
  end

  // queue places freed by the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tag <= '0;
    end else begin
      done_tag <= (out_valid && dec_ready) ? out_tag : '0;
    end
  end

  // Port gate, as at the sequencer port: the pin drops the valid in the cycle the reset asserts, and a copy of the
  // reset synchronizer beside the port holds it low until the second edge after the release, by which edge the
  // synchronous reset has cleared the port register.
  logic port_rst_n;

  reset_sync_kept u_port_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(port_rst_n)
  );

  assign dec_valid = out_valid & core_rst_n & port_rst_n;

endmodule
