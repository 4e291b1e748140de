// Reset synchronizer as reset_sync, kept apart in synthesis, so that each copy stays beside the logic it gates
module reset_sync_kept (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  // Synthesis would merge copies that take the same clock and reset into one, which then sits far from some of
  // the ports that it gates. The keep attribute on the process holds each copy.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test drives the reset straight from the pin, since these flops are not scanned
  assign rst_n_sync = scan_mode ? rst_n : stage2_q;

endmodule
