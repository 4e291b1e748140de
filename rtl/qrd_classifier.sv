// Classifier: scores and outcomes of all tones on two multipliers (I and Q) that the tones share in turn.
// We never form e = x - m. A sum pass multiplies the window sums by the Booth digits of d = c1 - c0 and adds the
// tone's bias -(m . d), so p = x . d - m . d. Tone t's pass enters the multipliers t cycles after the snapshot, its
// rows and running sum are registered in the next two cycles, and the carry-propagate add, shift and saturation
// follow in one stage. The results of all tones are registered together, T + 2 cycles after the snapshot. After a
// centroid change, bias passes (m against the digits of -d) run on the same multipliers, one tone a cycle.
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

  localparam int DIGITS = BOOTH_DIGITS;
  localparam int LAST = TONES - 1;

  // Each Booth row replaces its sign extension by an inverted sign bit and a constant, and ROW_BIAS is the sum of
  // those constants for one product.
  function automatic logic [DOT_BITS-1:0] row_bias();
    logic [DOT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (DOT_BITS'(1) << (2 * i + ACC_BITS + 1));
    end
    return total;
  endfunction

  // A bias register holds 2 ROW_BIAS - m . d. A bias pass multiplies by -d and starts from 4 ROW_BIAS to end there.
  localparam logic [DOT_BITS-1:0] ROW_BIAS = row_bias();
  localparam logic [DOT_BITS-1:0] ZERO_CENTROID_BIAS = ROW_BIAS << 1;
  localparam logic [DOT_BITS-1:0] REFRESH_BIAS = ROW_BIAS << 2;

  function automatic logic [DOT_BITS-1:0] carry_save_sum(
    input logic [DOT_BITS-1:0] a,
    input logic [DOT_BITS-1:0] b,
    input logic [DOT_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [DOT_BITS-1:0] carry_save_carry(
    input logic [DOT_BITS-1:0] a,
    input logic [DOT_BITS-1:0] b,
    input logic [DOT_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [TONES-1:0]                  sum_enter;
  logic [TONES-1:1]                  sum_later;
  logic                              refresh_due;
  logic                              refresh_ready;
  logic [TONES-1:0]                  bias_enter;
  logic [2*TONES-1:0]                passes;
  logic [TONES-1:0]                  sum_add;
  logic [TONES-1:0]                  bias_add;
  logic [TONES-1:0]                  sum_finish;
  logic [TONES-1:0]                  bias_finish;
  logic [TONES-1:0][ACC_BITS:0]      difference_i;
  logic [TONES-1:0][ACC_BITS:0]      difference_q;
  logic [TONES-1:0][ACC_BITS-1:0]    midpoint_i;
  logic [TONES-1:0][ACC_BITS-1:0]    midpoint_q;
  logic [TONES-1:0][DIGITS-1:0]      digit_one_i;
  logic [TONES-1:0][DIGITS-1:0]      digit_two_i;
  logic [TONES-1:0][DIGITS-1:0]      digit_negate_i;
  logic [TONES-1:0][DIGITS-1:0]      digit_one_q;
  logic [TONES-1:0][DIGITS-1:0]      digit_two_q;
  logic [TONES-1:0][DIGITS-1:0]      digit_negate_q;
  logic [TONES-1:0][DOT_BITS-1:0]    bias;
  logic [ACC_BITS-1:0]               operand_i;
  logic [ACC_BITS-1:0]               operand_q;
  logic [DIGITS-1:0]                 pass_one_i;
  logic [DIGITS-1:0]                 pass_two_i;
  logic [DIGITS-1:0]                 pass_negate_i;
  logic [DIGITS-1:0]                 pass_one_q;
  logic [DIGITS-1:0]                 pass_two_q;
  logic [DIGITS-1:0]                 pass_negate_q;
  logic [3:0][DOT_BITS-1:0]          product_rows_i;
  logic [3:0][DOT_BITS-1:0]          product_rows_q;
  logic [3:0][DOT_BITS-1:0]          rows_i;
  logic [3:0][DOT_BITS-1:0]          rows_q;
  logic [DOT_BITS-1:0]               extra;
  logic [5:0][DOT_BITS-1:0]          add_level1;
  logic [3:0][DOT_BITS-1:0]          add_level2;
  logic [2:0][DOT_BITS-1:0]          add_level3;
  logic [DOT_BITS-1:0]               partial_sum;
  logic [DOT_BITS-1:0]               partial_carry;
  logic [SCORE_SHIFT_BITS-1:0]       shift_next;
  logic [SCORE_SHIFT_BITS-1:0]       shift;
  logic [DOT_BITS-1:0]               kept_next;
  logic [DOT_BITS-1:0]               kept;
  logic                              score_fits;
  logic [DOT_BITS-1:0]               total;
  logic signed [DOT_BITS-1:0]        scaled;
  logic                              negative;
  logic [SCORE_BITS-1:0]             score;
  logic [LAST-1:0]                   held_outcome;
  logic [LAST-1:0][SCORE_BITS-1:0]   held_score;
  logic                              result_enable;
  logic                              result_clk;

  // sum passes, one tone a cycle from the snapshot
  assign sum_enter = {sum_later, sum_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_later <= '0;
    end else begin
      sum_later <= sum_enter[TONES-2:0];
    end
  end

  // bias passes
  // Midpoints and differences follow a centroid write by one cycle and the digits by two, so tone 0's pass enters
  // then and the others follow, one a cycle. A change during the sequence starts it again from tone 0, so at most one
  // bias pass enters in a cycle and every tone ends with the bias of its latest centroids.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_due <= 1'b0;
      refresh_ready <= 1'b0;
      bias_enter <= '0;
    end else begin
      refresh_due <= centroid_changed;
      refresh_ready <= refresh_due;
      bias_enter <= {bias_enter[TONES-2:0] & {(TONES-1){~refresh_ready}}, refresh_ready};
    end
  end

  // A pass that collides with another one on the multipliers gives a wrong score or bias. Centroids change only
  // between readouts or by the tracker, early enough for the bias passes to end before the next window's first pass.
  assign passes = {sum_enter, bias_enter};
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((passes & (passes - 1'b1)) == '0)
        else $error("two passes enter the shared multipliers: sum %b, bias %b", sum_enter, bias_enter);
    end
  end
`endif
  // pass steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_add <= '0;
      bias_add <= '0;
      sum_finish <= '0;
      bias_finish <= '0;
    end else begin
      sum_add <= sum_enter;
      bias_add <= bias_enter;
      sum_finish <= sum_add;
      bias_finish <= bias_add;
    end
  end

  // per-tone midpoints, differences and digits
  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic [ACC_BITS-1:0] tone_c0_i;
    logic [ACC_BITS-1:0] tone_c0_q;
    logic [ACC_BITS-1:0] tone_c1_i;
    logic [ACC_BITS-1:0] tone_c1_q;
    logic [ACC_BITS:0]   sum_c_i;
    logic [ACC_BITS:0]   sum_c_q;
    logic [ACC_BITS+2:0] recode_i;
    logic [ACC_BITS+2:0] recode_q;

    assign tone_c0_i = c0_i[ACC_BITS*t +: ACC_BITS];
    assign tone_c0_q = c0_q[ACC_BITS*t +: ACC_BITS];
    assign tone_c1_i = c1_i[ACC_BITS*t +: ACC_BITS];
    assign tone_c1_q = c1_q[ACC_BITS*t +: ACC_BITS];
    assign sum_c_i = {tone_c0_i[ACC_BITS-1], tone_c0_i} + {tone_c1_i[ACC_BITS-1], tone_c1_i};
    assign sum_c_q = {tone_c0_q[ACC_BITS-1], tone_c0_q} + {tone_c1_q[ACC_BITS-1], tone_c1_q};

    always_ff @(posedge clk) begin
      difference_i[t] <= {tone_c1_i[ACC_BITS-1], tone_c1_i} - {tone_c0_i[ACC_BITS-1], tone_c0_i};
      difference_q[t] <= {tone_c1_q[ACC_BITS-1], tone_c1_q} - {tone_c0_q[ACC_BITS-1], tone_c0_q};
      midpoint_i[t] <= ACC_BITS'(sum_c_i >> 1);
      midpoint_q[t] <= ACC_BITS'(sum_c_q >> 1);
    end

    assign recode_i = {difference_i[t][ACC_BITS], difference_i[t], 1'b0};
    assign recode_q = {difference_q[t][ACC_BITS], difference_q[t], 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      always_ff @(posedge clk) begin
        digit_one_i[t][i] <= recode_i[2*i+1] ^ recode_i[2*i];
        digit_two_i[t][i] <= (recode_i[2*i+2] & ~recode_i[2*i+1] & ~recode_i[2*i])
          | (~recode_i[2*i+2] & recode_i[2*i+1] & recode_i[2*i]);
        digit_negate_i[t][i] <= recode_i[2*i+2];
        digit_one_q[t][i] <= recode_q[2*i+1] ^ recode_q[2*i];
        digit_two_q[t][i] <= (recode_q[2*i+2] & ~recode_q[2*i+1] & ~recode_q[2*i])
          | (~recode_q[2*i+2] & recode_q[2*i+1] & recode_q[2*i]);
        digit_negate_q[t][i] <= recode_q[2*i+2];
      end
    end
  end

  // operands of the pass that enters
  always_comb begin
    operand_i = '0;
    operand_q = '0;
    pass_one_i = '0;
    pass_two_i = '0;
    pass_negate_i = '0;
    pass_one_q = '0;
    pass_two_q = '0;
    pass_negate_q = '0;
    for (int t = 0; t < TONES; t++) begin
      operand_i |= ({ACC_BITS{sum_enter[t]}} & sum_i[ACC_BITS*t +: ACC_BITS])
        | ({ACC_BITS{bias_enter[t]}} & midpoint_i[t]);
      operand_q |= ({ACC_BITS{sum_enter[t]}} & sum_q[ACC_BITS*t +: ACC_BITS])
        | ({ACC_BITS{bias_enter[t]}} & midpoint_q[t]);
      pass_one_i |= {DIGITS{sum_enter[t] | bias_enter[t]}} & digit_one_i[t];
      pass_two_i |= {DIGITS{sum_enter[t] | bias_enter[t]}} & digit_two_i[t];
      pass_negate_i |= {DIGITS{sum_enter[t] | bias_enter[t]}} & digit_negate_i[t];
      pass_one_q |= {DIGITS{sum_enter[t] | bias_enter[t]}} & digit_one_q[t];
      pass_two_q |= {DIGITS{sum_enter[t] | bias_enter[t]}} & digit_two_q[t];
      pass_negate_q |= {DIGITS{sum_enter[t] | bias_enter[t]}} & digit_negate_q[t];
    end
    pass_negate_i ^= {DIGITS{|bias_enter}};
    pass_negate_q ^= {DIGITS{|bias_enter}};
  end

  // partial products, reduced to four rows each
  qrd_score_multiplier u_multiplier_i (
    .operand      (operand_i),
    .digit_one    (pass_one_i),
    .digit_two    (pass_two_i),
    .digit_negate (pass_negate_i),
    .reduced_rows (product_rows_i)
  );

  qrd_score_multiplier u_multiplier_q (
    .operand      (operand_q),
    .digit_one    (pass_one_q),
    .digit_two    (pass_two_q),
    .digit_negate (pass_negate_q),
    .reduced_rows (product_rows_q)
  );

  always_ff @(posedge clk) begin
    rows_i <= product_rows_i;
    rows_q <= product_rows_q;
  end

  // running sum
  // A sum pass adds its tone's bias and a bias pass the refresh constant to both products' rows.
  always_comb begin
    extra = {DOT_BITS{|bias_add}} & REFRESH_BIAS;
    shift_next = '0;
    for (int t = 0; t < TONES; t++) begin
      extra |= {DOT_BITS{sum_add[t]}} & bias[t];
      shift_next |= {SCORE_SHIFT_BITS{sum_add[t]}} & score_shift[SCORE_SHIFT_BITS*t +: SCORE_SHIFT_BITS];
    end
  end

  assign add_level1[0] = carry_save_sum(rows_i[0], rows_i[1], rows_i[2]);
  assign add_level1[1] = carry_save_carry(rows_i[0], rows_i[1], rows_i[2]);
  assign add_level1[2] = carry_save_sum(rows_i[3], rows_q[0], rows_q[1]);
  assign add_level1[3] = carry_save_carry(rows_i[3], rows_q[0], rows_q[1]);
  assign add_level1[4] = carry_save_sum(rows_q[2], rows_q[3], extra);
  assign add_level1[5] = carry_save_carry(rows_q[2], rows_q[3], extra);
  assign add_level2[0] = carry_save_sum(add_level1[0], add_level1[1], add_level1[2]);
  assign add_level2[1] = carry_save_carry(add_level1[0], add_level1[1], add_level1[2]);
  assign add_level2[2] = carry_save_sum(add_level1[3], add_level1[4], add_level1[5]);
  assign add_level2[3] = carry_save_carry(add_level1[3], add_level1[4], add_level1[5]);
  assign add_level3[0] = carry_save_sum(add_level2[0], add_level2[1], add_level2[2]);
  assign add_level3[1] = carry_save_carry(add_level2[0], add_level2[1], add_level2[2]);
  assign add_level3[2] = add_level2[3];

  // The score fits when the bits of the total from the score's sign bit up are all equal. They are marked here from
  // the shift, so the check runs beside the shifter and not behind it.
  for (genvar i = 0; i < DOT_BITS; i++) begin : g_kept
    assign kept_next[i] = i >= SCORE_BITS - 1 + int'(shift_next);
  end

  always_ff @(posedge clk) begin
    partial_sum <= carry_save_sum(add_level3[0], add_level3[1], add_level3[2]);
    partial_carry <= carry_save_carry(add_level3[0], add_level3[1], add_level3[2]);
    shift <= shift_next;
    kept <= kept_next;
  end

  // carries, shift and saturation in one stage
  assign total = partial_sum + partial_carry;
  assign scaled = $signed(total) >>> shift;
  assign negative = total[DOT_BITS-1];
  assign score_fits = ~(|(total & kept)) | (&(total | ~kept));
  assign score = score_fits ? scaled[SCORE_BITS-1:0] : {negative, {(SCORE_BITS-1){~negative}}};

  for (genvar t = 0; t < TONES; t++) begin : g_bias
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bias[t] <= ZERO_CENTROID_BIAS;
      end else if (bias_finish[t]) begin
        bias[t] <= total;
      end
    end
  end

  // Scores of the earlier tones wait in registers of their own until the last tone's result. These and the results
  // sit behind clock gates, open when they load and in reset, which keeps a hold multiplexer off the end of the score
  // path.
  for (genvar t = 0; t < LAST; t++) begin : g_held
    logic held_enable;
    logic held_clk;

    assign held_enable = sum_finish[t] | ~rst_n;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_enable),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (!rst_n) begin
        held_outcome[t] <= 1'b0;
        held_score[t] <= '0;
      end else begin
        held_outcome[t] <= ~negative;
        held_score[t] <= score;
      end
    end
  end

  // results
  assign result_enable = sum_finish[LAST] | ~rst_n;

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
      res_valid <= sum_finish[LAST];
    end
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_outcome <= '0;
      res_score <= '0;
      res_status <= 1'b0;
    end else begin
      res_outcome <= {~negative, held_outcome};
      res_score <= {score, held_score};
      res_status <= sum_marked;
    end
  end

  // The pass check in simulation starts after the first reset, since until then the pass registers hold their
  // power-up state: in a gate-level run of the top the lanes' reset can read released at the first edges, before
  // the reset synchronizer ahead of it has been cleared. Synthesis leaves assertions out and reads the check in its
  // first form above, at its first lines, so that the lane's netlist stays as it was.
`ifndef SYNTHESIS
  logic pass_check_armed;

  initial pass_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_check_armed <= 1'b1;
    end else if (pass_check_armed) begin
      assert ((passes & (passes - 1'b1)) == '0)
        else $error("two passes enter the shared multipliers: sum %b, bias %b", sum_enter, bias_enter);
    end
  end
`endif

endmodule
