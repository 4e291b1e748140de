// Radix-4 Booth partial products of one score component, reduced to four rows
module qrd_score_multiplier
  import qrd_pkg::*;
(
  input  logic [ACC_BITS-1:0]           operand,
  input  logic [BOOTH_DIGITS-1:0]       digit_one,
  input  logic [BOOTH_DIGITS-1:0]       digit_two,
  input  logic [BOOTH_DIGITS-1:0]       digit_negate,
  output logic [3:0][DOT_BITS-1:0]      reduced_rows
);

  localparam int DIGITS = BOOTH_DIGITS;
  localparam int ROWS = DIGITS + 1;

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

  logic [ACC_BITS:0]             single;
  logic [ACC_BITS:0]             double;
  logic [ROWS-1:0][DOT_BITS-1:0] rows;
  logic [DOT_BITS-1:0]           negations;
  logic [11:0][DOT_BITS-1:0]     level1;
  logic [7:0][DOT_BITS-1:0]      level2;
  logic [5:0][DOT_BITS-1:0]      level3;

  // partial products
  // Each row replaces its sign extension by an inverted sign bit; the constants that this leaves out are added back
  // through the bias.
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
    assign reduced_rows[2*g] = carry_save_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
    assign reduced_rows[2*g+1] = carry_save_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

endmodule
