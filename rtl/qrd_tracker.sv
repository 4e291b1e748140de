// Centroid tracker: moves the chosen centroid by (x - c) >>> k after every unmarked window.
// Subtract-shift-add units, one pair (I and Q) at three tones and two pairs above, form the moved candidates of every
// tone in turn, c0 then c1 and tone 0 first, one candidate per pair and cycle from the snapshot on, through four
// register stages. The candidates collect in a shift chain, and once the last one is in, the outcome of each tone picks
// which candidate is written, for all tones at one edge. Every operand is selected into a register first, so the
// wide selects never sit in front of an adder.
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

  // Candidate k is tone k / 2, centroid k % 2. Pair u takes candidates u, u + PAIRS, u + 2 PAIRS and so on, so with
  // two pairs both candidates of a tone enter together.
  localparam int PAIRS = TONES > 3 ? 2 : 1;
  localparam int STEPS = 2 * TONES / PAIRS;
  localparam int WRITE = STEPS + 3;

  // phase p is high in the p-th cycle after the snapshot
  logic [WRITE:0] phase;
  logic           enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase[WRITE:1] <= '0;
    end else begin
      phase[WRITE:1] <= phase[WRITE-1:0];
    end
  end

  assign phase[0] = sum_valid;
  assign enable = phase[WRITE] & ~sum_marked;

  for (genvar u = 0; u < PAIRS; u++) begin : g_pair
    logic [ACC_BITS-1:0]                 x_i;
    logic [ACC_BITS-1:0]                 x_q;
    logic [ACC_BITS-1:0]                 target_i;
    logic [ACC_BITS-1:0]                 target_q;
    logic [ACC_BITS-1:0]                 base_i;
    logic [ACC_BITS-1:0]                 base_q;
    logic [TRACK_SHIFT_BITS-1:0]         shift;
    logic signed [ACC_BITS:0]            residual_i;
    logic signed [ACC_BITS:0]            residual_q;
    logic [ACC_BITS-1:0]                 step_i;
    logic [ACC_BITS-1:0]                 step_q;
    logic [STEPS-1:0][ACC_BITS-1:0]      chain_i;
    logic [STEPS-1:0][ACC_BITS-1:0]      chain_q;
    logic [ACC_BITS-1:0]                 next_x_i;
    logic [ACC_BITS-1:0]                 next_x_q;
    logic [ACC_BITS-1:0]                 next_target_i;
    logic [ACC_BITS-1:0]                 next_target_q;
    logic [ACC_BITS-1:0]                 next_base_i;
    logic [ACC_BITS-1:0]                 next_base_q;
    logic [TRACK_SHIFT_BITS-1:0]         next_shift;

    // operands in cycle j, shift in cycle j + 1 and base in cycle j + 2 of candidate step j
    always_comb begin
      next_x_i = '0;
      next_x_q = '0;
      next_target_i = '0;
      next_target_q = '0;
      next_base_i = '0;
      next_base_q = '0;
      next_shift = '0;
      for (int j = 0; j < STEPS; j++) begin
        int k;
        int t;
        k = j * PAIRS + u;
        t = k / 2;
        next_x_i |= {ACC_BITS{phase[j]}} & sum_i[ACC_BITS*t +: ACC_BITS];
        next_x_q |= {ACC_BITS{phase[j]}} & sum_q[ACC_BITS*t +: ACC_BITS];
        next_target_i |= {ACC_BITS{phase[j]}} & (k % 2 == 1 ? c1_i[ACC_BITS*t +: ACC_BITS] : c0_i[ACC_BITS*t +: ACC_BITS]);
        next_target_q |= {ACC_BITS{phase[j]}} & (k % 2 == 1 ? c1_q[ACC_BITS*t +: ACC_BITS] : c0_q[ACC_BITS*t +: ACC_BITS]);
        next_shift |= {TRACK_SHIFT_BITS{phase[j+1]}} & track_shift[TRACK_SHIFT_BITS*t +: TRACK_SHIFT_BITS];
        next_base_i |= {ACC_BITS{phase[j+2]}} & (k % 2 == 1 ? c1_i[ACC_BITS*t +: ACC_BITS] : c0_i[ACC_BITS*t +: ACC_BITS]);
        next_base_q |= {ACC_BITS{phase[j+2]}} & (k % 2 == 1 ? c1_q[ACC_BITS*t +: ACC_BITS] : c0_q[ACC_BITS*t +: ACC_BITS]);
      end
    end

    // residual, step and moved value
    always_ff @(posedge clk) begin
      x_i <= next_x_i;
      x_q <= next_x_q;
      target_i <= next_target_i;
      target_q <= next_target_q;
      shift <= next_shift;
      base_i <= next_base_i;
      base_q <= next_base_q;
      residual_i <= {x_i[ACC_BITS-1], x_i} - {target_i[ACC_BITS-1], target_i};
      residual_q <= {x_q[ACC_BITS-1], x_q} - {target_q[ACC_BITS-1], target_q};
      step_i <= ACC_BITS'(residual_i >>> shift);
      step_q <= ACC_BITS'(residual_q >>> shift);
      chain_i <= {chain_i[STEPS-2:0], base_i + step_i};
      chain_q <= {chain_q[STEPS-2:0], base_q + step_q};
    end

    // candidates of this pair, the first one deepest in the chain
    for (genvar j = 0; j < STEPS; j++) begin : g_candidate
      localparam int K = j * PAIRS + u;
      localparam int T = K / 2;

      if (K % 2 == 1) begin : g_c1
        assign moved_c1_i[ACC_BITS*T +: ACC_BITS] = chain_i[STEPS-1-j];
        assign moved_c1_q[ACC_BITS*T +: ACC_BITS] = chain_q[STEPS-1-j];
      end else begin : g_c0
        assign moved_c0_i[ACC_BITS*T +: ACC_BITS] = chain_i[STEPS-1-j];
        assign moved_c0_q[ACC_BITS*T +: ACC_BITS] = chain_q[STEPS-1-j];
      end
    end
  end

  // write
  for (genvar t = 0; t < TONES; t++) begin : g_write
    logic moves;

    assign moves = enable & (track_shift[TRACK_SHIFT_BITS*t +: TRACK_SHIFT_BITS] != '0);
    assign move_c0[t] = moves & ~outcome[t];
    assign move_c1[t] = moves & outcome[t];
  end

endmodule
