`timescale 1ns/1ps

// Score shift and saturation of qrd_lane at every score shift, on the lane's own pins
module qrd_lane_score_tb;
  import qrd_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int ERROR_LIMIT = 20;
  localparam int RESULT_LATENCY_MAX = 9;
  localparam int SETTLE_CYCLES = 40;
  localparam int WINDOW_LENGTH = 16;
  localparam int SHIFTS = 1 << SCORE_SHIFT_BITS;
  localparam int SMALL_SHIFT_MAX = 17;
  localparam int WIDE_BITS = 96;
  localparam logic [7:0] ADDR_STATUS = 8'h00;

  // Samples stay positive and the I weights lie in 1 to 127, so every window sum x.I is positive. The placement of p
  // below relies on that to reach 2^61, -2^61 - 1 and -(2^62 + 2^31).
  localparam logic signed [SAMPLE_BITS-1:0] SAMPLE_A = 12'sd1733;
  localparam logic signed [SAMPLE_BITS-1:0] SAMPLE_B = 12'sd1021;

  // The largest |p| that any centroids reach at L = 16 is a little above 2^62, so bit 62 is the highest that can
  // differ from the sign and no score saturates beyond shift 47. Cases that need more are skipped. Near -2^62 the
  // placement has steps of 2^31, which give -(2^62 + 2^31) for bit 62 alone. At shift 16 that value wraps to the
  // saturated score, and below it bit 62 is not alone, so the negative case of bit 62 is required from shift 17 on.
  localparam int TOP_BIT = 62;
  localparam int EDGE_SHIFT_MAX = 46;
  localparam int NEGATIVE_TOP_FIRST = 17;
  localparam int REACH_BITS = 60;

  typedef logic signed [WIDE_BITS-1:0] wide_t;

  localparam wide_t ONE = 1;
  localparam wide_t CENTROID_MAX = (ONE <<< (ACC_BITS - 1)) - 1;
  localparam wide_t CENTROID_MIN = -(ONE <<< (ACC_BITS - 1));

  typedef struct packed {
    logic [SCORE_SHIFT_BITS-1:0] shift;
    wide_t                       target;
  } case_t;

  typedef struct packed {
    int                                     deadline;
    logic [TONES-1:0][SCORE_SHIFT_BITS-1:0] shift;
    logic [TONES-1:0][DOT_BITS-1:0]         dot;
    logic [TONES-1:0]                       outcome;
    logic [TONES-1:0][SCORE_BITS-1:0]       score;
  } result_t;

  // ports
  logic                               core_clk;
  logic                               core_rst_n;
  logic                               adc_clk;
  logic                               adc_rst_n;
  logic [47:0]                        adc_data;
  logic [KERNEL_USED_BITS-1:0]        kernel_data;
  logic                               ctl_arm;
  logic                               ctl_valid;
  logic                               ctl_first;
  logic                               ctl_last;
  logic                               cfg_valid;
  logic                               cfg_write;
  logic [7:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic                               cfg_rvalid;
  logic [31:0]                        cfg_rdata;
  logic                               res_valid;
  logic [TONES-1:0]                   res_outcome;
  logic [SCORE_BITS*TONES-1:0]        res_score;
  logic                               res_status;
  logic                               scan_en;
  logic                               scan_mode;
  logic [LANE_CHAINS-1:0]             scan_in;
  logic [LANE_CHAINS-1:0]             scan_out;

  qrd_lane dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data),
    .kernel_data (kernel_data),
    .ctl_arm     (ctl_arm),
    .ctl_valid   (ctl_valid),
    .ctl_first   (ctl_first),
    .ctl_last    (ctl_last),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata),
    .res_valid   (res_valid),
    .res_outcome (res_outcome),
    .res_score   (res_score),
    .res_status  (res_status),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string     test_name;
  real       period = 1.0;
  bit        clocks_go = 1'b0;
  bit        wrapped_model = 1'b0;
  int        errors = 0;
  int        edges = 0;
  int        windows = 0;
  int        results_seen = 0;
  int        skipped = 0;
  bit        started = 1'b0;
  bit        finished = 1'b0;
  result_t   expected [$];
  case_t     cases [$];
  logic [KERNEL_USED_BITS-1:0] kernel [WINDOW_LENGTH];

  // window sums and tone settings of the next window
  logic signed [ACC_BITS-1:0] window_i [TONES];
  logic signed [ACC_BITS-1:0] window_q [TONES];
  logic signed [ACC_BITS-1:0] c0_i [TONES];
  logic signed [ACC_BITS-1:0] c0_q [TONES];
  logic signed [ACC_BITS-1:0] c1_i [TONES];
  logic signed [ACC_BITS-1:0] c1_q [TONES];
  int                         score_shift [TONES];
  logic [31:0]                tone_registers [TONES][5];

  // cases seen at the result pins
  int checks_at_shift [SHIFTS];
  bit outside_positive [SHIFTS];
  bit outside_negative [SHIFTS];
  bit inside_positive [SHIFTS];
  bit inside_negative [SHIFTS];
  bit within_range [SHIFTS];
  bit positive_low [SHIFTS][DOT_BITS];
  bit negative_low [SHIFTS][DOT_BITS];
  bit positive_alone [SHIFTS][DOT_BITS];
  bit negative_alone [SHIFTS][DOT_BITS];
  int small_positive [TONES];
  int small_negative [TONES];
  int large_positive = 0;
  int large_negative = 0;
  int zero_dots = 0;

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (clocks_go);
    forever begin
      #(period / 2.0) core_clk = ~core_clk;
    end
  end

  // Converter edges fall 0.3 cycles after a core edge, clear of it both ways.
  initial begin
    adc_clk = 1'b0;
    wait (clocks_go);
    #(0.8 * period);
    forever begin
      #(period) adc_clk = ~adc_clk;
    end
  end

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  // The same sample pair in every word, so that no alignment is needed.
  always @(negedge adc_clk) begin
    adc_data <= {SAMPLE_B, SAMPLE_A, SAMPLE_B, SAMPLE_A};
  end

  // reporting
  // The process that calls $finish runs on to its next wait, so nothing is reported after the verdict.
  task automatic fail(input string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // score arithmetic of the interface
  function automatic logic signed [DOT_BITS-1:0] projection(
    input logic signed [ACC_BITS-1:0] x_i,
    input logic signed [ACC_BITS-1:0] x_q,
    input logic signed [ACC_BITS-1:0] centroid0_i,
    input logic signed [ACC_BITS-1:0] centroid0_q,
    input logic signed [ACC_BITS-1:0] centroid1_i,
    input logic signed [ACC_BITS-1:0] centroid1_q
  );
    logic signed [ACC_BITS:0]   sum_i;
    logic signed [ACC_BITS:0]   sum_q;
    logic signed [ACC_BITS:0]   error_i;
    logic signed [ACC_BITS:0]   error_q;
    logic signed [ACC_BITS:0]   difference_i;
    logic signed [ACC_BITS:0]   difference_q;
    logic signed [DOT_BITS-1:0] product_i;
    logic signed [DOT_BITS-1:0] product_q;

    sum_i = centroid0_i + centroid1_i;
    sum_q = centroid0_q + centroid1_q;
    error_i = x_i - (sum_i >>> 1);
    error_q = x_q - (sum_q >>> 1);
    difference_i = centroid1_i - centroid0_i;
    difference_q = centroid1_q - centroid0_q;
    product_i = error_i * difference_i;
    product_q = error_q * difference_q;
    return product_i + product_q;
  endfunction

  function automatic logic [SCORE_BITS-1:0] score_of(input logic signed [DOT_BITS-1:0] dot, input int shift);
    logic signed [DOT_BITS-1:0] scaled;
    scaled = dot >>> shift;
    if (wrapped_model) begin
      return scaled[SCORE_BITS-1:0];
    end
    if (scaled > 32767) begin
      return 16'h7fff;
    end
    if (scaled < -32768) begin
      return 16'h8000;
    end
    return scaled[SCORE_BITS-1:0];
  endfunction

  // placement of p
  // A centroid pair with difference d around midpoint m: c0 = m - (d >>> 1) and c1 = c0 + d, so that
  // (c0 + c1) >>> 1 is m for odd and even d alike.
  task automatic spread_pair(
    input  wide_t midpoint,
    input  wide_t difference,
    output wide_t centroid0,
    output wide_t centroid1
  );
    centroid0 = midpoint - (difference >>> 1);
    centroid1 = centroid0 + difference;
  endtask

  function automatic bit centroid_fits(input wide_t value);
    return value >= CENTROID_MIN && value <= CENTROID_MAX;
  endfunction

  // Centroids that make p exactly the target for window sums x. The I pair is 2^k apart (its sign that of the
  // target) with e.I = round(|target| / 2^k), and the Q pair 1 apart with e.Q equal to what is left. A random k is
  // taken from those that fit 32 bits. Multiples of 2^31 beyond that reach come from two pairs 2^31 apart, the I pair
  // taking as much as it can.
  task automatic place(
    input  wide_t                      target,
    input  logic signed [ACC_BITS-1:0] x_i,
    input  logic signed [ACC_BITS-1:0] x_q,
    output bit                         found,
    output logic signed [ACC_BITS-1:0] centroid0_i,
    output logic signed [ACC_BITS-1:0] centroid0_q,
    output logic signed [ACC_BITS-1:0] centroid1_i,
    output logic signed [ACC_BITS-1:0] centroid1_q
  );
    wide_t sign;
    wide_t magnitude;
    wide_t error;
    wide_t error_q;
    wide_t direction;
    wide_t rest;
    wide_t pair0_i;
    wide_t pair1_i;
    wide_t pair0_q;
    wide_t pair1_q;
    int    fitting [$];
    int    k;

    sign = (target < 0) ? -ONE : ONE;
    magnitude = (target < 0) ? -target : target;
    found = 1'b0;

    for (int step = 0; step < ACC_BITS; step++) begin
      error = (step == 0) ? magnitude : (magnitude + (ONE <<< (step - 1))) >>> step;
      rest = target - sign * (error <<< step);
      spread_pair(wide_t'(x_i) - error, sign * (ONE <<< step), pair0_i, pair1_i);
      spread_pair(wide_t'(x_q) - rest, ONE, pair0_q, pair1_q);
      if (centroid_fits(pair0_i) && centroid_fits(pair1_i) && centroid_fits(pair0_q) && centroid_fits(pair1_q)) begin
        fitting.push_back(step);
      end
    end

    if (fitting.size() > 0) begin
      k = fitting[$urandom_range(fitting.size() - 1)];
      error = (k == 0) ? magnitude : (magnitude + (ONE <<< (k - 1))) >>> k;
      rest = target - sign * (error <<< k);
      spread_pair(wide_t'(x_i) - error, sign * (ONE <<< k), pair0_i, pair1_i);
      spread_pair(wide_t'(x_q) - rest, ONE, pair0_q, pair1_q);
      found = 1'b1;
    end else if (target[ACC_BITS-2:0] == '0) begin
      error = magnitude >>> (ACC_BITS - 1);
      if (error > wide_t'(x_i) + (ONE <<< (ACC_BITS - 2))) begin
        error = wide_t'(x_i) + (ONE <<< (ACC_BITS - 2));
      end
      error_q = (magnitude >>> (ACC_BITS - 1)) - error;
      spread_pair(wide_t'(x_i) - error, sign * (ONE <<< (ACC_BITS - 1)), pair0_i, pair1_i);

      // e.Q and d.Q both negated give the same product, and one of the two fits for either sign of x.Q.
      for (int flip = 0; flip < 2 && !found; flip++) begin
        direction = flip ? -ONE : ONE;
        spread_pair(wide_t'(x_q) - direction * error_q, direction * sign * (ONE <<< (ACC_BITS - 1)),
                    pair0_q, pair1_q);
        found = centroid_fits(pair0_i) && centroid_fits(pair1_i) && centroid_fits(pair0_q) && centroid_fits(pair1_q);
      end
    end

    centroid0_i = pair0_i[ACC_BITS-1:0];
    centroid0_q = pair0_q[ACC_BITS-1:0];
    centroid1_i = pair1_i[ACC_BITS-1:0];
    centroid1_q = pair1_q[ACC_BITS-1:0];
  endtask

  // case list
  function automatic wide_t random_below(input wide_t limit);
    wide_t value;
    value = {$urandom, $urandom, $urandom};
    return value & (limit - 1);
  endfunction

  task automatic add_case(input int shift, input wide_t target);
    case_t entry;
    entry.shift = SCORE_SHIFT_BITS'(shift);
    entry.target = target;
    cases.push_back(entry);
  endtask

  // Per shift s, with limit = 2^(15 + s) and half = 2^(14 + s): bits below the score's sign bit all one or all zero,
  // both edges of the score range from either side, each higher bit j alone (2^j and -2^j - 1, whose only bit from
  // 15 + s up that differs from the sign is j), wide patterns near 2^62 at the upper shifts, and a random value
  // inside and outside the range.
  task automatic plan_cases();
    wide_t limit;
    wide_t half;
    wide_t reach;
    wide_t deep;
    case_t entry;
    int    pick;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      limit = ONE <<< (SCORE_BITS - 1 + shift);
      half = limit >>> 1;
      reach = (shift + SCORE_BITS - 1 < REACH_BITS) ? limit : ONE <<< REACH_BITS;

      // low bits
      add_case(shift, half - 1);
      add_case(shift, half);
      add_case(shift, -half);
      add_case(shift, -half - 1);

      // edges of the score range
      add_case(shift, limit - 1);
      add_case(shift, limit);
      add_case(shift, -limit);
      add_case(shift, -limit - 1);

      // each high bit alone
      for (int j = SCORE_BITS + shift; j <= TOP_BIT; j++) begin
        add_case(shift, ONE <<< j);
        add_case(shift, -(ONE <<< j) - 1);
      end
      add_case(shift, -(ONE <<< TOP_BIT) - (ONE <<< (ACC_BITS - 1)));

      // wide patterns, which hold the low bits where half is out of reach
      if (shift > EDGE_SHIFT_MAX) begin
        add_case(shift, ONE <<< TOP_BIT);
        add_case(shift, (ONE <<< TOP_BIT) - (ONE <<< (ACC_BITS - 1)));
        add_case(shift, (ONE <<< (ACC_BITS - 1)) - 1);
        add_case(shift, -(ONE <<< TOP_BIT));
      end

      // random
      deep = limit * $urandom_range(5, 2) + random_below(limit);
      add_case(shift, ($urandom_range(1) == 1) ? deep : -deep);
      add_case(shift, random_below(reach) - (reach >>> 1));
    end

    // outcome at p = 0 and p = -1
    add_case(0, 0);
    add_case(0, -1);
    add_case(SHIFTS - 1, 0);
    add_case(SHIFTS - 1, -1);

    // shuffled, so that every tone meets every kind of case
    for (int i = cases.size() - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      entry = cases[i];
      cases[i] = cases[pick];
      cases[pick] = entry;
    end
  endtask

  // result monitor
  task automatic record(input int tone, input logic signed [DOT_BITS-1:0] dot, input int shift);
    logic signed [DOT_BITS-1:0] scaled;
    logic signed [DOT_BITS-1:0] high;
    logic signed [DOT_BITS-1:0] bit_alone;

    scaled = dot >>> shift;
    checks_at_shift[shift]++;

    // Bits below the score's sign bit count where they differ from the sign in a score that fits and is not the
    // saturated one, and a bit alone above them where its score wrapped would differ from the saturated one.
    if (scaled >= -32768 && scaled <= 32767) begin
      for (int j = 0; j < SCORE_BITS - 1 + shift && j <= TOP_BIT; j++) begin
        positive_low[shift][j] |= !dot[DOT_BITS-1] && dot[j] && (scaled != 32767);
        negative_low[shift][j] |= dot[DOT_BITS-1] && !dot[j] && (scaled != -32768);
      end
    end
    high = dot >>> (SCORE_BITS - 1 + shift);
    for (int j = SCORE_BITS - 1 + shift; j < DOT_BITS; j++) begin
      bit_alone = DOT_BITS'(1) <<< (j - SCORE_BITS + 1 - shift);
      positive_alone[shift][j] |= (high == bit_alone) && (scaled[SCORE_BITS-1:0] != 16'h7fff);
      negative_alone[shift][j] |= (high == ~bit_alone) && (scaled[SCORE_BITS-1:0] != 16'h8000);
    end

    // edges of the score range
    if (scaled == 32768) begin
      outside_positive[shift] = 1'b1;
    end
    if (scaled == -32769) begin
      outside_negative[shift] = 1'b1;
    end
    if (scaled == 32767) begin
      inside_positive[shift] = 1'b1;
    end
    if (scaled == -32768) begin
      inside_negative[shift] = 1'b1;
    end
    if (scaled > -32768 && scaled < 32767) begin
      within_range[shift] = 1'b1;
    end

    // saturation
    if (scaled > 32767 && shift <= SMALL_SHIFT_MAX) begin
      small_positive[tone]++;
    end
    if (scaled < -32768 && shift <= SMALL_SHIFT_MAX) begin
      small_negative[tone]++;
    end
    if (scaled > 32767 && shift > SMALL_SHIFT_MAX) begin
      large_positive++;
    end
    if (scaled < -32768 && shift > SMALL_SHIFT_MAX) begin
      large_negative++;
    end
    if (dot == 0) begin
      zero_dots++;
    end
  endtask

  always @(negedge core_clk) begin
    result_t result;
    if (started && res_valid) begin
      results_seen++;
      if (expected.size() == 0) begin
        fail($sformatf("res_valid with no window to report (score %h, outcome %b)", res_score, res_outcome));
      end else begin
        result = expected.pop_front();
        if (res_status !== 1'b0) begin
          fail($sformatf("res_status %b for an unmarked window", res_status));
        end
        for (int t = 0; t < TONES; t++) begin
          if (res_score[SCORE_BITS*t +: SCORE_BITS] !== result.score[t]) begin
            fail($sformatf("score of tone %0d at shift %0d, p = %0d: got %h, expected %h", t, result.shift[t],
                           $signed(result.dot[t]), res_score[SCORE_BITS*t +: SCORE_BITS], result.score[t]));
          end
          if (res_outcome[t] !== result.outcome[t]) begin
            fail($sformatf("outcome of tone %0d at shift %0d, p = %0d: got %b, expected %b", t, result.shift[t],
                           $signed(result.dot[t]), res_outcome[t], result.outcome[t]));
          end
          record(t, result.dot[t], result.shift[t]);
        end
      end
    end
    while (expected.size() > 0 && expected[0].deadline < edges) begin
      void'(expected.pop_front());
      fail($sformatf("no result within %0d cycles of the window's last cycle", RESULT_LATENCY_MAX));
    end
  end

  // pin drivers, all at the falling edge
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = $urandom;
  endtask

  // Tone registers from C0_I to TONE_CONFIG, written only when they change.
  task automatic tone_write(input int tone, input int offset, input logic [31:0] data);
    if (tone_registers[tone][offset] !== data) begin
      register_write(8'(8'h10 + 8 * tone + offset), data);
      tone_registers[tone][offset] = data;
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    @(negedge core_clk);
    data = cfg_rdata;
  endtask

  task automatic reset_lane();
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    cycles(8);
    adc_rst_n = 1'b1;
    cycles(2);
    core_rst_n = 1'b1;
    for (int t = 0; t < TONES; t++) begin
      for (int n = 0; n < 5; n++) begin
        tone_registers[t][n] = '0;
      end
    end

    // The lane's own reset synchronizer holds its core domain for two more edges.
    cycles(4);
    started = 1'b1;
  endtask

  task automatic wait_running();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      register_read(ADDR_STATUS, status);
      if (status[1]) begin
        cycles(SETTLE_CYCLES);
        return;
      end
    end
    fail("STATUS never showed the read side running");
    finish_run();
  endtask

  // A random kernel and the window sums that it gives on the fixed samples.
  task automatic new_kernel();
    logic signed [WEIGHT_BITS-1:0] weight_i0;
    logic signed [WEIGHT_BITS-1:0] weight_q0;
    logic signed [WEIGHT_BITS-1:0] weight_i1;
    logic signed [WEIGHT_BITS-1:0] weight_q1;
    for (int t = 0; t < TONES; t++) begin
      window_i[t] = '0;
      window_q[t] = '0;
    end
    for (int a = 0; a < WINDOW_LENGTH; a++) begin
      for (int t = 0; t < TONES; t++) begin
        weight_i0 = WEIGHT_BITS'($urandom_range(127, 1));
        weight_q0 = WEIGHT_BITS'($urandom);
        weight_i1 = WEIGHT_BITS'($urandom_range(127, 1));
        weight_q1 = WEIGHT_BITS'($urandom);
        kernel[a][32*t +: 32] = {weight_q1, weight_i1, weight_q0, weight_i0};
        window_i[t] = window_i[t] + SAMPLE_A * weight_i0 + SAMPLE_B * weight_i1;
        window_q[t] = window_q[t] + SAMPLE_A * weight_q0 + SAMPLE_B * weight_q1;
      end
    end
  endtask

  // Centroids and score shift of every tone for the next window, tracking off so that the centroids stay put.
  task automatic set_tones();
    bit found;
    for (int t = 0; t < TONES; t++) begin
      found = 1'b0;
      while (!found) begin
        if (cases.size() == 0) begin
          add_case($urandom_range(SHIFTS - 1), random_below(ONE <<< REACH_BITS));
        end
        place(cases[0].target, window_i[t], window_q[t], found, c0_i[t], c0_q[t], c1_i[t], c1_q[t]);
        score_shift[t] = int'(cases[0].shift);
        if (found && projection(window_i[t], window_q[t], c0_i[t], c0_q[t], c1_i[t], c1_q[t]) != cases[0].target) begin
          fail($sformatf("centroids for tone %0d give p = %0d, not the target %0d", t,
                         projection(window_i[t], window_q[t], c0_i[t], c0_q[t], c1_i[t], c1_q[t]), cases[0].target));
        end
        if (!found) begin
          skipped++;
        end
        void'(cases.pop_front());
      end
    end
    for (int t = 0; t < TONES; t++) begin
      tone_write(t, 0, c0_i[t]);
      tone_write(t, 1, c0_q[t]);
      tone_write(t, 2, c1_i[t]);
      tone_write(t, 3, c1_q[t]);
      tone_write(t, 4, {26'd0, 6'(score_shift[t])});
    end
  endtask

  task automatic idle_cycle(input logic arm);
    @(negedge core_clk);
    kernel_data = {$urandom, $urandom, $urandom};
    ctl_arm = arm;
    ctl_valid = 1'b0;
    ctl_first = 1'b0;
    ctl_last = 1'b0;
  endtask

  // One window of 16 cycles with ctl_arm two cycles ahead.
  task automatic readout();
    result_t                    result;
    logic signed [DOT_BITS-1:0] dot;

    idle_cycle(1'b1);
    idle_cycle(1'b1);
    for (int a = 0; a < WINDOW_LENGTH; a++) begin
      @(negedge core_clk);
      kernel_data = kernel[a];
      ctl_valid = 1'b1;
      ctl_first = (a == 0);
      ctl_last = (a == WINDOW_LENGTH - 1);
    end

    result.deadline = edges + 1 + RESULT_LATENCY_MAX;
    for (int t = 0; t < TONES; t++) begin
      dot = projection(window_i[t], window_q[t], c0_i[t], c0_q[t], c1_i[t], c1_q[t]);
      result.shift[t] = SCORE_SHIFT_BITS'(score_shift[t]);
      result.dot[t] = dot;
      result.outcome[t] = (dot >= 0);
      result.score[t] = score_of(dot, score_shift[t]);
    end
    expected.push_back(result);
    windows++;

    idle_cycle(1'b0);
    idle_cycle(1'b0);
    cycles(RESULT_LATENCY_MAX + 2);
  endtask

  // at least one check of each kind
  task automatic check_cases();
    string missing;
    for (int s = 0; s < SHIFTS; s++) begin
      if (checks_at_shift[s] == 0) begin
        fail($sformatf("no score checked at shift %0d", s));
      end
      if (s <= EDGE_SHIFT_MAX && !(outside_positive[s] && outside_negative[s] && inside_positive[s] &&
                                   inside_negative[s] && within_range[s])) begin
        fail($sformatf("shift %0d: edges of the score range not all met (outside %b%b, inside %b%b, within %b)", s,
                       outside_positive[s], outside_negative[s], inside_positive[s], inside_negative[s],
                       within_range[s]));
      end
      missing = "";
      for (int j = 0; j < SCORE_BITS - 1 + s && j <= TOP_BIT; j++) begin
        if (!positive_low[s][j]) begin
          missing = {missing, $sformatf(" +%0d", j)};
        end
        if (!negative_low[s][j]) begin
          missing = {missing, $sformatf(" -%0d", j)};
        end
      end
      for (int j = SCORE_BITS - 1 + s; j <= TOP_BIT; j++) begin
        if (!positive_alone[s][j]) begin
          missing = {missing, $sformatf(" +%0d", j)};
        end
        if (!negative_alone[s][j] && (j < TOP_BIT || s >= NEGATIVE_TOP_FIRST)) begin
          missing = {missing, $sformatf(" -%0d", j)};
        end
      end
      if (missing != "") begin
        fail($sformatf("shift %0d: no window that shows these bits of p:%s", s, missing));
      end
    end
    if (!outside_positive[EDGE_SHIFT_MAX + 1] || !outside_negative[EDGE_SHIFT_MAX + 1]) begin
      fail($sformatf("shift %0d: edges of the score range not met from outside (%b%b)", EDGE_SHIFT_MAX + 1,
                     outside_positive[EDGE_SHIFT_MAX + 1], outside_negative[EDGE_SHIFT_MAX + 1]));
    end
    for (int t = 0; t < TONES; t++) begin
      if (small_positive[t] == 0 || small_negative[t] == 0) begin
        fail($sformatf("tone %0d: %0d positive and %0d negative saturations at shifts up to %0d", t,
                       small_positive[t], small_negative[t], SMALL_SHIFT_MAX));
      end
    end
    if (large_positive == 0 || large_negative == 0) begin
      fail($sformatf("%0d positive and %0d negative saturations above shift %0d", large_positive, large_negative,
                     SMALL_SHIFT_MAX));
    end
    if (zero_dots == 0) begin
      fail("no window with p = 0");
    end
  endtask

  initial begin
    string text;

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    adc_data = '0;
    kernel_data = '0;
    ctl_arm = 1'b0;
    ctl_valid = 1'b0;
    ctl_first = 1'b0;
    ctl_last = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    for (int s = 0; s < SHIFTS; s++) begin
      checks_at_shift[s] = 0;
      outside_positive[s] = 1'b0;
      outside_negative[s] = 1'b0;
      inside_positive[s] = 1'b0;
      inside_negative[s] = 1'b0;
      within_range[s] = 1'b0;
      for (int j = 0; j < DOT_BITS; j++) begin
        positive_low[s][j] = 1'b0;
        negative_low[s][j] = 1'b0;
        positive_alone[s][j] = 1'b0;
        negative_alone[s][j] = 1'b0;
      end
    end
    for (int t = 0; t < TONES; t++) begin
      small_positive[t] = 0;
      small_negative[t] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "saturation";
    end
    if ($value$plusargs("period_ns=%s", text)) begin
      period = text.atoreal();
    end

    // The bad input: expected scores wrapped to 16 bits instead of saturated, which saturating windows must fail.
    if ($value$plusargs("score_model=%s", text)) begin
      if (text == "wrapped") begin
        wrapped_model = 1'b1;
      end else if (text != "saturated") begin
        fail($sformatf("unknown score model %s", text));
      end
    end
    clocks_go = 1'b1;

    fork
      begin
        #(WATCHDOG_CYCLES * period);
        fail($sformatf("watchdog: the run did not finish in %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    if (test_name != "saturation") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    plan_cases();
    reset_lane();
    wait_running();
    while (cases.size() > 0) begin
      new_kernel();
      set_tones();
      cycles(4);
      readout();
    end
    cycles(4);

    if (expected.size() != 0) begin
      fail($sformatf("%0d results still awaited at the end", expected.size()));
    end
    if (results_seen != windows) begin
      fail($sformatf("%0d results for %0d windows", results_seen, windows));
    end
    check_cases();
    $display("%0d windows, %0d scores checked, %0d saturated at shifts up to %0d and %0d above, %0d cases out of reach",
             windows, results_seen * TONES, small_positive.sum() + small_negative.sum(), SMALL_SHIFT_MAX,
             large_positive + large_negative, skipped);
    finish_run();
  end

endmodule
