// Dot product, score and outcome of one tone, on one Booth multiplier that serves I and Q in turn.
// We never form e = x - m. The multiplier takes the window sum x against the Booth digits of d = c1 - c0, and a bias
// register adds -(m . d), so p = x . d - m . d comes out of one pass per component. The bias is computed on the same
// multiplier (m against the digits of -d) after every change of the centroids, well before the next window ends.
// A pass spends one cycle on the partial products, one on adding them into the running sum and one on the carries.
module qrd_classifier_tone
  import qrd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [ACC_BITS-1:0]         sum_i,
  input  logic [ACC_BITS-1:0]         sum_q,
  input  logic [ACC_BITS-1:0]         c0_i,
  input  logic [ACC_BITS-1:0]         c0_q,
  input  logic [ACC_BITS-1:0]         c1_i,
  input  logic [ACC_BITS-1:0]         c1_q,
  input  logic [SCORE_SHIFT_BITS-1:0] score_shift,
  input  logic                        multiply_sum,
  input  logic                        prepare_q,
  input  logic                        prepare_sum,
  input  logic                        prepare_negated,
  input  logic                        add_bias,
  input  logic                        add_partial,
  input  logic                        load_bias,
  output logic                        negative,
  output logic [SCORE_BITS-1:0]       score
);

  localparam int DIGITS = ACC_BITS / 2 + 1;
  localparam int ROWS = DIGITS + 1;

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

  // The bias register holds 2 ROW_BIAS - m . d. A bias pass multiplies by -d and starts from 4 ROW_BIAS to end there.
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

  logic [ACC_BITS:0]                sum_c_i;
  logic [ACC_BITS:0]                sum_c_q;
  logic [ACC_BITS:0]                difference_i;
  logic [ACC_BITS:0]                difference_q;
  logic [ACC_BITS-1:0]              midpoint_i;
  logic [ACC_BITS-1:0]              midpoint_q;
  logic [ACC_BITS:0]                difference;
  logic [ACC_BITS+2:0]              recode;
  logic [DIGITS-1:0]                next_digit_one;
  logic [DIGITS-1:0]                next_digit_two;
  logic [DIGITS-1:0]                next_digit_negate;
  logic [ACC_BITS-1:0]              queued_operand;
  logic [DIGITS-1:0]                digit_one;
  logic [DIGITS-1:0]                digit_two;
  logic [DIGITS-1:0]                digit_negate;
  logic [ACC_BITS-1:0]              operand;
  logic [ACC_BITS:0]                single;
  logic [ACC_BITS:0]                double;
  logic [ROWS-1:0][DOT_BITS-1:0]    rows;
  logic [DOT_BITS-1:0]              negations;
  logic [11:0][DOT_BITS-1:0]        level1;
  logic [7:0][DOT_BITS-1:0]         level2;
  logic [5:0][DOT_BITS-1:0]         level3;
  logic [3:0][DOT_BITS-1:0]         level4;
  logic [3:0][DOT_BITS-1:0]         reduced_rows;
  logic [DOT_BITS-1:0]              extra_a;
  logic [DOT_BITS-1:0]              extra_b;
  logic [DOT_BITS-1:0]              step_sum_a;
  logic [DOT_BITS-1:0]              step_carry_a;
  logic [DOT_BITS-1:0]              step_sum_b;
  logic [DOT_BITS-1:0]              step_carry_b;
  logic [DOT_BITS-1:0]              step_sum_c;
  logic [DOT_BITS-1:0]              step_carry_c;
  logic [DOT_BITS-1:0]              partial_sum;
  logic [DOT_BITS-1:0]              partial_carry;
  logic [DOT_BITS-1:0]              total;
  logic [DOT_BITS-1:0]              bias;
  logic [DOT_BITS-1:0]              dot;
  logic signed [DOT_BITS-1:0]       scaled;
  logic [DOT_BITS-SCORE_BITS:0]     scaled_top;
  logic                             score_fits;

  // midpoints and differences, one cycle behind the centroids
  assign sum_c_i = {c0_i[ACC_BITS-1], c0_i} + {c1_i[ACC_BITS-1], c1_i};
  assign sum_c_q = {c0_q[ACC_BITS-1], c0_q} + {c1_q[ACC_BITS-1], c1_q};

  always_ff @(posedge clk) begin
    difference_i <= {c1_i[ACC_BITS-1], c1_i} - {c0_i[ACC_BITS-1], c0_i};
    difference_q <= {c1_q[ACC_BITS-1], c1_q} - {c0_q[ACC_BITS-1], c0_q};
    midpoint_i <= ACC_BITS'(sum_c_i >> 1);
    midpoint_q <= ACC_BITS'(sum_c_q >> 1);
  end

  // operand and digits for the next pass
  assign difference = prepare_q ? difference_q : difference_i;
  assign recode = {difference[ACC_BITS], difference, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign next_digit_one[i] = recode[2*i+1] ^ recode[2*i];
    assign next_digit_two[i] = (recode[2*i+2] & ~recode[2*i+1] & ~recode[2*i]) | (~recode[2*i+2] & recode[2*i+1] & recode[2*i]);
    assign next_digit_negate[i] = recode[2*i+2] ^ prepare_negated;
  end

  always_ff @(posedge clk) begin
    queued_operand <= prepare_sum ? sum_q : (prepare_q ? midpoint_q : midpoint_i);
    digit_one <= next_digit_one;
    digit_two <= next_digit_two;
    digit_negate <= next_digit_negate;
  end

  // partial products
  assign operand = multiply_sum ? sum_i : queued_operand;
  assign single = {operand[ACC_BITS-1], operand};
  assign double = {operand, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [ACC_BITS:0] chosen;
    logic [ACC_BITS:0] body;

    assign chosen = ({(ACC_BITS+1){digit_one[i]}} & single) | ({(ACC_BITS+1){digit_two[i]}} & double);
    assign body = chosen ^ {(ACC_BITS+1){digit_negate[i]}};
    assign rows[i] = DOT_BITS'({~body[ACC_BITS], body}) << (2 * i);
    assign negations[2*i +: 2] = {1'b0, digit_negate[i]};
  end

  assign negations[DOT_BITS-1:2*DIGITS] = '0;
  assign rows[DIGITS] = negations;

  // reduce 18 rows to 4
  for (genvar g = 0; g < 6; g++) begin : g_level1
    assign level1[2*g] = carry_save_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
    assign level1[2*g+1] = carry_save_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign level2[2*g] = carry_save_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = carry_save_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g] = carry_save_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = carry_save_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = carry_save_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
    assign level4[2*g+1] = carry_save_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  always_ff @(posedge clk) begin
    reduced_rows <= level4;
  end

  // Running sum: the I step of a window starts from the bias, the Q step adds to the I step. With no pass at this
  // step the registers restart from the bias pass constant, which keeps them still between readouts.
  assign extra_a = add_partial ? partial_sum : (add_bias ? bias : REFRESH_BIAS);
  assign extra_b = add_partial ? partial_carry : '0;
  assign step_sum_a = carry_save_sum(reduced_rows[0], reduced_rows[1], reduced_rows[2]);
  assign step_carry_a = carry_save_carry(reduced_rows[0], reduced_rows[1], reduced_rows[2]);
  assign step_sum_b = carry_save_sum(reduced_rows[3], extra_a, extra_b);
  assign step_carry_b = carry_save_carry(reduced_rows[3], extra_a, extra_b);
  assign step_sum_c = carry_save_sum(step_sum_a, step_carry_a, step_sum_b);
  assign step_carry_c = carry_save_carry(step_sum_a, step_carry_a, step_sum_b);

  always_ff @(posedge clk) begin
    partial_sum <= carry_save_sum(step_sum_c, step_carry_c, step_carry_b);
    partial_carry <= carry_save_carry(step_sum_c, step_carry_c, step_carry_b);
  end

  // carries
  assign total = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    dot <= total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias <= ZERO_CENTROID_BIAS;
    end else if (load_bias) begin
      bias <= total;
    end
  end

  // score
  assign scaled = $signed(dot) >>> score_shift;
  assign scaled_top = scaled[DOT_BITS-1:SCORE_BITS-1];
  assign score_fits = (&scaled_top) | ~(|scaled_top);
  assign negative = dot[DOT_BITS-1];
  assign score = score_fits ? scaled[SCORE_BITS-1:0] : {negative, {(SCORE_BITS-1){~negative}}};

endmodule
