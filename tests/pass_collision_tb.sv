// Shared-multiplier assertion of the classifier: silent on a legal schedule, firing on a collision
module pass_collision_tb;
  import qrd_pkg::*;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [ACC_BITS*TONES-1:0]         sum_i = '0;
  logic [ACC_BITS*TONES-1:0]         sum_q = '0;
  logic                              sum_valid = 1'b0;
  logic [ACC_BITS*TONES-1:0]         c0_i = '0;
  logic [ACC_BITS*TONES-1:0]         c0_q = '0;
  logic [ACC_BITS*TONES-1:0]         c1_i = '0;
  logic [ACC_BITS*TONES-1:0]         c1_q = '0;
  logic                              centroid_changed = 1'b0;
  logic                              res_valid;
  logic [TONES-1:0]                  res_outcome;
  logic [SCORE_BITS*TONES-1:0]       res_score;
  logic                              res_status;
  int                                change_cycle;
  int                                results;

  always #0.5 clk = ~clk;

  qrd_classifier dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sum_i            (sum_i),
    .sum_q            (sum_q),
    .sum_marked       (1'b0),
    .sum_valid        (sum_valid),
    .c0_i             (c0_i),
    .c0_q             (c0_q),
    .c1_i             (c1_i),
    .c1_q             (c1_q),
    .score_shift      ('0),
    .centroid_changed (centroid_changed),
    .res_valid        (res_valid),
    .res_outcome      (res_outcome),
    .res_score        (res_score),
    .res_status       (res_status)
  );

  always @(posedge clk) begin
    if (res_valid) begin
      results++;
    end
  end

  // A centroid change in cycle c after a snapshot brings tone t's bias pass into cycle c + 3 + t, onto the next
  // window's sum passes in cycles 16 to 18 for c from 11 on. The legal case changes them in cycle 9, as the tracker
  // does.
  initial begin
    if (!$value$plusargs("change=%d", change_cycle)) begin
      change_cycle = 9;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int window = 0; window < 3; window++) begin
      sum_i <= {TONES{32'(1000 * (window + 1))}};
      sum_q <= {TONES{32'(-500)}};
      sum_valid <= 1'b1;
      @(posedge clk);
      sum_valid <= 1'b0;
      for (int cycle = 1; cycle < 16; cycle++) begin
        centroid_changed <= (cycle == change_cycle);
        if (cycle == change_cycle) begin
          c1_i <= {TONES{32'(64 * (window + 1))}};
        end
        @(posedge clk);
      end
      centroid_changed <= 1'b0;
    end
    repeat (8) @(posedge clk);
    if (results != 3) begin
      $display("PASS COLLISION FAIL: %0d results for 3 windows", results);
    end
    $display("PASS COLLISION DONE change=%0d", change_cycle);
    $finish;
  end

endmodule
