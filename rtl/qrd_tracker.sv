// Centroid tracker: moves the chosen centroid by (x - c) >>> k after every unmarked window.
// While the classifier works, one subtractor, shifter and adder per tone form the moved value of each centroid
// component in turn (c0.I, c0.Q, c1.I, c1.Q, one a cycle from the snapshot on) and shift them down a chain. Two
// cycles after the result the chain holds all four, and the outcome picks which pair is written, I and Q at one edge.
// Every operand is selected into a register first, so the wide selects never sit in front of an adder.
module qrd_tracker
  import qrd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [ACC_BITS*TONES-1:0]           sum_i,
  input  logic [ACC_BITS*TONES-1:0]           sum_q,
  input  logic                                sum_marked,
  input  logic                                sum_valid,
  input  logic [ACC_BITS*TONES-1:0]           c0_i,
  input  logic [ACC_BITS*TONES-1:0]           c0_q,
  input  logic [ACC_BITS*TONES-1:0]           c1_i,
  input  logic [ACC_BITS*TONES-1:0]           c1_q,
  input  logic [TRACK_SHIFT_BITS*TONES-1:0]   track_shift,
  input  logic [TONES-1:0]                    outcome,
  output logic [TONES-1:0]                    move_c0,
  output logic [TONES-1:0]                    move_c1,
  output logic [ACC_BITS*TONES-1:0]           moved_c0_i,
  output logic [ACC_BITS*TONES-1:0]           moved_c0_q,
  output logic [ACC_BITS*TONES-1:0]           moved_c1_i,
  output logic [ACC_BITS*TONES-1:0]           moved_c1_q
);

  // phase p of the snapshot, in cycles p = 1 to 7 after it
  logic [7:1] phase;
  logic       operand_q;
  logic       operand_c1;
  logic       base_q;
  logic       base_c1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[6:1], sum_valid};
    end
  end

  // component order c0.I, c0.Q, c1.I, c1.Q: operands chosen from the snapshot cycle on, bases two cycles later
  assign operand_q = phase[1] | phase[3];
  assign operand_c1 = phase[2] | phase[3];
  assign base_q = phase[3] | phase[5];
  assign base_c1 = phase[4] | phase[5];

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic [ACC_BITS-1:0]         tone_c0_i;
    logic [ACC_BITS-1:0]         tone_c0_q;
    logic [ACC_BITS-1:0]         tone_c1_i;
    logic [ACC_BITS-1:0]         tone_c1_q;
    logic [TRACK_SHIFT_BITS-1:0] shift;
    logic [ACC_BITS-1:0]         x;
    logic [ACC_BITS-1:0]         target;
    logic [ACC_BITS-1:0]         base;
    logic signed [ACC_BITS:0]    residual;
    logic [ACC_BITS-1:0]         step;
    logic [3:0][ACC_BITS-1:0]    moved;
    logic                        enable;

    assign tone_c0_i = c0_i[ACC_BITS*t +: ACC_BITS];
    assign tone_c0_q = c0_q[ACC_BITS*t +: ACC_BITS];
    assign tone_c1_i = c1_i[ACC_BITS*t +: ACC_BITS];
    assign tone_c1_q = c1_q[ACC_BITS*t +: ACC_BITS];
    assign shift = track_shift[TRACK_SHIFT_BITS*t +: TRACK_SHIFT_BITS];

    // operands, residual, step and moved value, one component a cycle
    always_ff @(posedge clk) begin
      x <= operand_q ? sum_q[ACC_BITS*t +: ACC_BITS] : sum_i[ACC_BITS*t +: ACC_BITS];
      target <= operand_c1 ? (operand_q ? tone_c1_q : tone_c1_i) : (operand_q ? tone_c0_q : tone_c0_i);
      base <= base_c1 ? (base_q ? tone_c1_q : tone_c1_i) : (base_q ? tone_c0_q : tone_c0_i);
      residual <= {x[ACC_BITS-1], x} - {target[ACC_BITS-1], target};
      step <= ACC_BITS'(residual >>> shift);
      moved <= {moved[2:0], base + step};
    end

    // write
    assign enable = phase[7] & ~sum_marked & (shift != '0);
    assign move_c0[t] = enable & ~outcome[t];
    assign move_c1[t] = enable & outcome[t];
    assign moved_c0_i[ACC_BITS*t +: ACC_BITS] = moved[3];
    assign moved_c0_q[ACC_BITS*t +: ACC_BITS] = moved[2];
    assign moved_c1_i[ACC_BITS*t +: ACC_BITS] = moved[1];
    assign moved_c1_q[ACC_BITS*t +: ACC_BITS] = moved[0];
  end

endmodule
