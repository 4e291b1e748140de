// Integrator array: weighted sample products and the I and Q window sums of every tone.
// Each cycle the 16 products of the sample pair and the weight register are registered, and each accumulator adds
// its two products in one three-input add. The adder outputs of a window's last cycle go straight into the snapshot,
// so the next window starts at once. A window is marked when any of its cycles had no valid sample pair.
module qrd_integrator
  import qrd_pkg::*;
(
  input  logic                        clk,
  input  logic                        datapath_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [KERNEL_USED_BITS-1:0] weights,
  input  logic [2*SAMPLE_BITS-1:0]    sample_pair,
  input  logic                        sample_ok,
  input  logic                        window_first,
  input  logic                        window_last,
  output logic [ACC_BITS*TONES-1:0]   sum_i,
  output logic [ACC_BITS*TONES-1:0]   sum_q,
  output logic                        sum_marked,
  output logic                        sum_valid
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + WEIGHT_BITS;
  localparam int EXTEND_BITS = ACC_BITS - PRODUCT_BITS;
  localparam int DIGITS = WEIGHT_BITS / 2;

  // Each Booth row replaces its sign extension by an inverted sign bit and a constant, and ROW_BIAS is the sum of
  // those constants.
  function automatic logic [PRODUCT_BITS-1:0] row_bias();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PRODUCT_BITS'(1) << (2 * i + SAMPLE_BITS + 1));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] ROW_BIAS = row_bias();

  // radix-4 Booth product, the weight giving the digits
  function automatic logic [PRODUCT_BITS-1:0] weighted(
    input logic [SAMPLE_BITS-1:0] sample,
    input logic [WEIGHT_BITS-1:0] weight
  );
    logic [WEIGHT_BITS:0]                recode;
    logic [SAMPLE_BITS:0]                single;
    logic [SAMPLE_BITS:0]                double;
    logic [SAMPLE_BITS:0]                chosen;
    logic [SAMPLE_BITS:0]                body;
    logic                                one;
    logic                                two;
    logic                                negate;
    logic [DIGITS-1:0][PRODUCT_BITS-1:0] rows;
    logic [PRODUCT_BITS-1:0]             negations;
    logic [PRODUCT_BITS-1:0]             sum_a;
    logic [PRODUCT_BITS-1:0]             carry_a;
    logic [PRODUCT_BITS-1:0]             sum_b;
    logic [PRODUCT_BITS-1:0]             carry_b;
    logic [PRODUCT_BITS-1:0]             sum_c;
    logic [PRODUCT_BITS-1:0]             carry_c;
    logic [PRODUCT_BITS-1:0]             sum_d;
    logic [PRODUCT_BITS-1:0]             carry_d;

    recode = {weight, 1'b0};
    single = {sample[SAMPLE_BITS-1], sample};
    double = {sample, 1'b0};
    negations = '0;
    for (int i = 0; i < DIGITS; i++) begin
      one = recode[2*i+1] ^ recode[2*i];
      two = (recode[2*i+2] & ~recode[2*i+1] & ~recode[2*i]) | (~recode[2*i+2] & recode[2*i+1] & recode[2*i]);
      negate = recode[2*i+2];
      chosen = ({(SAMPLE_BITS+1){one}} & single) | ({(SAMPLE_BITS+1){two}} & double);
      body = chosen ^ {(SAMPLE_BITS+1){negate}};
      rows[i] = PRODUCT_BITS'({~body[SAMPLE_BITS], body}) << (2 * i);
      negations[2*i] = negate;
    end

    // three carry-save levels, then one carry-propagate add
    sum_a = rows[0] ^ rows[1] ^ rows[2];
    carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_b = rows[3] ^ negations ^ ROW_BIAS;
    carry_b = ((rows[3] & negations) | (rows[3] & ROW_BIAS) | (negations & ROW_BIAS)) << 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = sum_c ^ carry_c ^ carry_b;
    carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
    return sum_d + carry_d;
  endfunction

  logic last;
  logic gap;
  logic marked;
  logic marked_next;
  logic snapshot_enable;
  logic snapshot_clk;

  // product stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 1'b0;
      gap <= 1'b0;
    end else begin
      last <= window_last;
      gap <= ~sample_ok;
    end
  end

  // window mark, cleared like the sums
  assign marked_next = marked | gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
      sum_marked <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      marked <= window_first ? 1'b0 : marked_next;
      sum_valid <= last;
      if (last) begin
        sum_marked <= marked_next;
      end
    end
  end

  // The snapshot has a gate of its own, open in a window's last cycle and in reset, which keeps an enable
  // multiplexer off the end of the accumulator path.
  assign snapshot_enable = last | ~rst_n;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic [PRODUCT_BITS-1:0] product_i0;
    logic [PRODUCT_BITS-1:0] product_q0;
    logic [PRODUCT_BITS-1:0] product_i1;
    logic [PRODUCT_BITS-1:0] product_q1;
    logic [ACC_BITS-1:0]     base_i;
    logic [ACC_BITS-1:0]     base_q;
    logic [ACC_BITS-1:0]     next_i;
    logic [ACC_BITS-1:0]     next_q;
    logic [ACC_BITS-1:0]     snapshot_i;
    logic [ACC_BITS-1:0]     snapshot_q;

    // products
    always_ff @(posedge datapath_clk) begin
      product_i0 <= weighted(sample_pair[SAMPLE_BITS-1:0], weights[32*t +: WEIGHT_BITS]);
      product_q0 <= weighted(sample_pair[SAMPLE_BITS-1:0], weights[32*t + 8 +: WEIGHT_BITS]);
      product_i1 <= weighted(sample_pair[2*SAMPLE_BITS-1:SAMPLE_BITS], weights[32*t + 16 +: WEIGHT_BITS]);
      product_q1 <= weighted(sample_pair[2*SAMPLE_BITS-1:SAMPLE_BITS], weights[32*t + 24 +: WEIGHT_BITS]);
    end

    // The base register holds the running sum already cleared for a window's first cycle. The clear is applied
    // on the way into the register, so its wide fanout settles while the adder works.
    assign next_i = base_i + {{EXTEND_BITS{product_i0[PRODUCT_BITS-1]}}, product_i0}
                  + {{EXTEND_BITS{product_i1[PRODUCT_BITS-1]}}, product_i1};
    assign next_q = base_q + {{EXTEND_BITS{product_q0[PRODUCT_BITS-1]}}, product_q0}
                  + {{EXTEND_BITS{product_q1[PRODUCT_BITS-1]}}, product_q1};

    always_ff @(posedge datapath_clk) begin
      base_i <= window_first ? '0 : next_i;
      base_q <= window_first ? '0 : next_q;
    end

    // snapshot, read back as ACC_I and ACC_Q
    always_ff @(posedge snapshot_clk) begin
      if (!rst_n) begin
        snapshot_i <= '0;
        snapshot_q <= '0;
      end else begin
        snapshot_i <= next_i;
        snapshot_q <= next_q;
      end
    end

    assign sum_i[ACC_BITS*t +: ACC_BITS] = snapshot_i;
    assign sum_q[ACC_BITS*t +: ACC_BITS] = snapshot_q;
  end

endmodule
