// Classifier: pass sequencing for the tone multipliers and the result registers.
// A window sum takes the multipliers for two cycles (I, then Q) and its result is registered five cycles after the
// snapshot. A change of any centroid queues a bias pass, which runs the same steps on the midpoints and loads the bias
// register six cycles after the change. The tracker moves a centroid ten cycles after the weight register held a
// window's last word, so with windows of 16 cycles or more its bias pass ends three cycles before the next window
// needs the bias, and register writes reach a lane only between readouts.
module qrd_classifier
  import qrd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [ACC_BITS*TONES-1:0]           sum_i,
  input  logic [ACC_BITS*TONES-1:0]           sum_q,
  input  logic                                sum_marked,
  input  logic                                sum_valid,
  input  logic [ACC_BITS*TONES-1:0]           c0_i,
  input  logic [ACC_BITS*TONES-1:0]           c0_q,
  input  logic [ACC_BITS*TONES-1:0]           c1_i,
  input  logic [ACC_BITS*TONES-1:0]           c1_q,
  input  logic [SCORE_SHIFT_BITS*TONES-1:0]   score_shift,
  input  logic                                centroid_changed,
  output logic                                res_valid,
  output logic [TONES-1:0]                    res_outcome,
  output logic [SCORE_BITS*TONES-1:0]         res_score,
  output logic                                res_status
);

  logic                        sum_second;
  logic                        sum_add;
  logic                        sum_carry;
  logic                        sum_decide;
  logic                        refresh_due;
  logic                        refresh_pending;
  logic                        refresh_start;
  logic                        refresh_first;
  logic                        refresh_second;
  logic                        refresh_add;
  logic                        refresh_carry;
  logic                        prepare_q;
  logic                        prepare_negated;
  logic                        add_partial;
  logic                        result_enable;
  logic                        result_clk;
  logic [TONES-1:0]            negative;
  logic [SCORE_BITS*TONES-1:0] score;

  // window sum passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_second <= 1'b0;
      sum_add <= 1'b0;
      sum_carry <= 1'b0;
      sum_decide <= 1'b0;
    end else begin
      sum_second <= sum_valid;
      sum_add <= sum_second;
      sum_carry <= sum_add;
      sum_decide <= sum_carry;
    end
  end

  // A bias pass waits one cycle after a centroid change for the midpoints and differences, and never starts in the
  // cycle after another one started, so that two passes never share a step.
  assign refresh_start = refresh_pending & ~refresh_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_due <= 1'b0;
      refresh_pending <= 1'b0;
      refresh_first <= 1'b0;
      refresh_second <= 1'b0;
      refresh_add <= 1'b0;
      refresh_carry <= 1'b0;
    end else begin
      refresh_due <= centroid_changed;
      refresh_pending <= (refresh_pending & ~refresh_start) | refresh_due;
      refresh_first <= refresh_start;
      refresh_second <= refresh_first;
      refresh_add <= refresh_second;
      refresh_carry <= refresh_add;
    end
  end

  // tone controls
  assign prepare_q = sum_valid | refresh_first;
  assign prepare_negated = refresh_start | refresh_first;
  assign add_partial = sum_add | refresh_add;

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    qrd_classifier_tone u_tone (
      .clk             (clk),
      .rst_n           (rst_n),
      .sum_i           (sum_i[ACC_BITS*t +: ACC_BITS]),
      .sum_q           (sum_q[ACC_BITS*t +: ACC_BITS]),
      .c0_i            (c0_i[ACC_BITS*t +: ACC_BITS]),
      .c0_q            (c0_q[ACC_BITS*t +: ACC_BITS]),
      .c1_i            (c1_i[ACC_BITS*t +: ACC_BITS]),
      .c1_q            (c1_q[ACC_BITS*t +: ACC_BITS]),
      .score_shift     (score_shift[SCORE_SHIFT_BITS*t +: SCORE_SHIFT_BITS]),
      .multiply_sum    (sum_valid),
      .prepare_q       (prepare_q),
      .prepare_sum     (sum_valid),
      .prepare_negated (prepare_negated),
      .add_bias        (sum_second),
      .add_partial     (add_partial),
      .load_bias       (refresh_carry),
      .negative        (negative[t]),
      .score           (score[SCORE_BITS*t +: SCORE_BITS])
    );
  end

  // Results sit behind a clock gate, open when they load and in reset, which keeps a hold multiplexer off the end of
  // the score path.
  assign result_enable = sum_decide | ~rst_n;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= sum_decide;
    end
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_outcome <= '0;
      res_score <= '0;
      res_status <= 1'b0;
    end else begin
      res_outcome <= ~negative;
      res_score <= score;
      res_status <= sum_marked;
    end
  end

endmodule
