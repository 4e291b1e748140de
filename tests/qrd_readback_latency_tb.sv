`timescale 1ns/1ps

// Event latency of qrd_top with a READBACK, ERROR or SCORES packet in the event's way, at the worst converter phase
module qrd_readback_latency_tb;

  localparam int LANES = 4;
  localparam int TONES = 3;
  localparam int OUTCOME_BITS = 12;
  localparam int TOP_CHAINS = 22;
  localparam int STREAM_PAIRS = 8192;
  localparam int WORDS_MAX = 65536;
  localparam int CYCLES_MAX = 131072;
  localparam int ROUNDS_MAX = 1024;
  localparam int REQUESTS_MAX = 2048;
  localparam int READOUTS_MAX = 32;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ERROR_LIMIT = 30;

  // scenario "short" of the reference model's vectors
  localparam int SCENARIO = 1;
  localparam int LENGTH = 16;
  localparam int WINDOWS = 48;

  // Lane 0 has the smallest delay and waits longest for the round, so it carries the worst latency. Lane 3 stays
  // idle, which lets a KERNEL_READ of it return a three-beat READBACK during the readout.
  logic [3:0] readout_mask = 4'b0111;
  localparam int IDLE_LANE = 3;
  localparam int WORST_LANE = 0;
  int lane_delay [LANES] = '{0, 3, 1, 0};

  // read kinds
  localparam int KIND_TOP_REG = 0;
  localparam int KIND_LANE_REG = 1;
  localparam int KIND_HISTORY = 2;
  localparam int KIND_KERNEL = 3;
  localparam int KIND_KERNEL_BUSY = 4;
  localparam int KINDS = 5;

  // read acceptance edges, counted from the edge that forms the round
  localparam int OFFSET_FIRST = -9;
  localparam int OFFSET_LAST = -3;
  localparam int OFFSETS = OFFSET_LAST - OFFSET_FIRST + 1;
  localparam int COMBOS = KINDS * OFFSETS;

  // converter cases: the adc edge this far after a core edge, each with late at 1 and 0, without and with wander
  localparam int PHASES = 4;
  localparam real PHASE_NS [PHASES] = '{0.01, 0.25, 0.5, 0.75};

  // One entry of wander is 2 ns. The converter clock runs 0.5% fast for 195 of its cycles, so its edges come
  // 1.95 ns earlier against the read side's fixed schedule.
  localparam int WANDER_CYCLES = 195;
  localparam real WANDER_STEP = 0.005;

  // The readout that moves the phase by 5 cycles, two and a half words, which the fill cannot absorb
  localparam real RESTART_WANDER = 5.0;
  localparam int RESTART_LENGTH = 256;
  localparam int RESTART_WINDOWS = 5;

  // held-back SCORES case (+test=scores_hold)
  // Lane 0's converter edges come 35 ps after a core edge and then move earlier in steps of 4 ps a converter cycle,
  // by 2.9 ns at late 0 and by 1.9 ns at late 1, which leaves (c_k - t_k) + late + wander at 5.865 ns in both runs.
  localparam logic [3:0] SCORES_MASK = 4'b1111;
  localparam int SCORES_DELAY [LANES] = '{0, 3, 3, 3};
  localparam int SCORES_WINDOWS = 400;
  localparam real SCORES_PHASE = 0.035;
  localparam real SCORES_STEP = 0.004;
  localparam real SCORES_DRIFT = 2.9;
  localparam int SCORES_WAITING = 1;
  localparam int SCORES_UNDER_WAY = 2;

  // bursts of one-beat packets, starting every 12 cycles on average and ending 4 windows before the readout does
  localparam int BURST_SHORTEST = 3;
  localparam int BURST_LONGEST = 14;
  localparam int BURST_SPACING = 12;
  localparam int BURST_MARGIN = 4;

  // sequencer opcodes and decoder packet types
  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_TRIGGER = 8'h01;
  localparam logic [7:0] OP_KERNEL_WRITE = 8'h02;
  localparam logic [7:0] OP_REG_WRITE = 8'h03;
  localparam logic [7:0] OP_REG_READ = 8'h04;
  localparam logic [7:0] OP_KERNEL_READ = 8'h05;
  localparam logic [7:0] OP_HISTORY_READ = 8'h06;
  localparam logic [7:0] PKT_MARKER = 8'h80;
  localparam logic [7:0] PKT_EVENT = 8'h81;
  localparam logic [7:0] PKT_SCORES = 8'h82;
  localparam logic [7:0] PKT_READBACK = 8'h83;
  localparam logic [7:0] PKT_ERROR = 8'h84;
  localparam logic [7:0] PKT_TERMINATOR = 8'h8F;
  localparam logic [7:0] ERR_BUSY_LANE = 8'h02;
  localparam logic [7:0] ERR_READBACK_FULL = 8'h03;
  localparam logic [7:0] ERR_BAD_PACKET = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5152_4403;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  logic adc_clk [LANES];
  logic adc_rst_n [LANES];
  logic [47:0] adc_data [LANES];
  logic seq_valid;
  logic seq_ready;
  logic [63:0] seq_data;
  logic seq_last;
  logic dec_valid;
  logic dec_ready;
  logic [63:0] dec_data;
  logic dec_last;
  logic outcome_valid;
  logic [OUTCOME_BITS-1:0] outcome_data;

  qrd_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_clk0(adc_clk[0]),
    .adc_clk1(adc_clk[1]),
    .adc_clk2(adc_clk[2]),
    .adc_clk3(adc_clk[3]),
    .adc_rst_n0(adc_rst_n[0]),
    .adc_rst_n1(adc_rst_n[1]),
    .adc_rst_n2(adc_rst_n[2]),
    .adc_rst_n3(adc_rst_n[3]),
    .adc_data0(adc_data[0]),
    .adc_data1(adc_data[1]),
    .adc_data2(adc_data[2]),
    .adc_data3(adc_data[3]),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_data(seq_data),
    .seq_last(seq_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .outcome_valid(outcome_valid),
    .outcome_data(outcome_data)
  );

  // run control
  real period = 1.0;
  real limit_ns = 28.0;
  int errors = 0;
  bit finished = 1'b0;
  bit clocks_go = 1'b0;
  int cycle_count = -1;

  // test data
  logic [23:0] stream_mem [LANES * STREAM_PAIRS];
  logic [127:0] kernel_file [LANES * 256];
  logic [31:0] config_file [6 * LANES * TONES * 5];
  logic [67:0] expect_file [1024];
  logic [31:0] scenario_file [6 * 5];
  int scenario_start;
  int scenario_pairs;
  int scenario_expect;

  // converters
  real adc_phase [LANES];
  real adc_slip [LANES];
  real wander_step [LANES];
  int wander_left [LANES];
  int adc_count [LANES];
  real adc_t [LANES][WORDS_MAX];
  int src_start [LANES];
  int src_len [LANES];
  int src_origin [LANES];

  // sample timing: pair p of a lane is in its sample register after edge p + base
  int base [LANES];
  int late_bit [LANES];

  // sequencer stream
  logic [63:0] seq_q_data [$];
  logic seq_q_last [$];
  int seq_q_number [$];
  int seq_pushed = 0;
  int seq_accept_edge [int];

  // requests whose READBACK or ERROR packet is awaited, oldest first
  int request_queue [$];
  int requests = 0;
  logic [63:0] request_head [REQUESTS_MAX];
  logic [127:0] request_data [REQUESTS_MAX];
  logic [127:0] request_mask [REQUESTS_MAX];
  int request_beats [REQUESTS_MAX];
  bit request_done [REQUESTS_MAX];
  logic [127:0] request_value [REQUESTS_MAX];
  int last_reply_end = -100;

  // decoder stream
  logic [63:0] cur_beat [8];
  int cur_launch [8];
  int cur_count = 0;
  int cur_expected = 0;
  int term_expect = 0;
  int quiet_cycles = 0;
  logic [7:0] port_kind [CYCLES_MAX];

  // event former model; ROUND counts every round since the core reset
  logic [TONES-1:0] reference [LANES];
  int pending [LANES];

  // readouts and rounds
  int readouts = 0;
  int rd_T [READOUTS_MAX];
  int rd_first [READOUTS_MAX];
  int rd_round0 [READOUTS_MAX];
  int rd_case [READOUTS_MAX];
  int rd_length [READOUTS_MAX];
  int rd_windows [READOUTS_MAX];
  bit rd_scenario [READOUTS_MAX];
  bit rd_timed [READOUTS_MAX];
  bit rd_active = 1'b0;
  int rounds_formed = 0;
  int events_seen = 0;
  int scores_seen = 0;
  bit scores_may_drop = 1'b0;
  int scores_dropped = 0;
  int round_edge [ROUNDS_MAX];
  int round_readout [ROUNDS_MAX];
  int round_window [ROUNDS_MAX];
  int round_kind [ROUNDS_MAX];
  int round_offset [ROUNDS_MAX];
  logic [7:0] round_port [ROUNDS_MAX];
  int round_delay [ROUNDS_MAX];
  logic [OUTCOME_BITS-1:0] round_outcome [ROUNDS_MAX];
  logic [3:0] round_marked [ROUNDS_MAX];
  int round_met [ROUNDS_MAX];

  // converter cases
  int cases = 0;
  real case_phase [READOUTS_MAX];
  int case_late [READOUTS_MAX];
  real case_wander [READOUTS_MAX];
  real case_worst [READOUTS_MAX];
  int case_worst_round [READOUTS_MAX];
  real wander_now = 0.0;

  // sequencer bursts
  int unsigned random_state = 32'd1;
  bit bursts_open = 1'b0;
  int bursts = 0;
  int burst_beats [$];
  logic [63:0] burst_errors [$];
  int round_read_low [$];
  int round_reads = 0;
  int busy_writes = 0;
  int bad_packets = 0;
  int readbacks_seen = 0;
  int errors_seen = 0;
  int error_codes [int];

  // results per read alignment
  real combo_worst [KINDS][OFFSETS];
  int combo_delay [KINDS][OFFSETS];
  int combo_on_port [KINDS][OFFSETS];
  int combo_runs [KINDS][OFFSETS];
  real latency_worst = 0.0;
  int worst_round = -1;
  int readback_on_port = 0;
  int delayed_rounds = 0;
  int free_rounds = 0;

  // general

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic real edge_time(int n);
    return period * (0.5 + n);
  endfunction

  // first core edge strictly later than t
  function automatic int edge_after(real t);
    int n;
    n = int'($floor(t / period - 0.5)) + 1;
    return n < 0 ? 0 : n;
  endfunction

  function automatic int cycle_now();
    return int'($floor($realtime / period - 0.5 + 1.0e-6));
  endfunction

  task automatic wait_cycles(int n);
    int target;
    target = cycle_count + n;
    wait (cycle_count >= target);
  endtask

  // wait for edge n; a beat pushed then is presented at the next falling edge and taken at edge n + 1
  task automatic wait_edge(int n);
    if (cycle_now() > n)
      fail($sformatf("bench planned edge %0d but it is already edge %0d", n, cycle_now()));
    wait (cycle_count >= n);
  endtask

  task automatic at_offset(real fraction);
    @(posedge core_clk);
    #(fraction * period);
  endtask

  function automatic int modulo(int value, int divisor);
    int r;
    r = value % divisor;
    return r < 0 ? r + divisor : r;
  endfunction

  task automatic load_files();
    $readmemh("tests/cases/scenarios.hex", scenario_file);
    $readmemh("tests/cases/config.hex", config_file);
    $readmemh("tests/cases/expect_windows.hex", expect_file);
    $readmemh("tests/cases/samples_lane0.hex", stream_mem, 0 * STREAM_PAIRS);
    $readmemh("tests/cases/samples_lane1.hex", stream_mem, 1 * STREAM_PAIRS);
    $readmemh("tests/cases/samples_lane2.hex", stream_mem, 2 * STREAM_PAIRS);
    $readmemh("tests/cases/samples_lane3.hex", stream_mem, 3 * STREAM_PAIRS);
    $readmemh("tests/cases/kernel_lane0.hex", kernel_file, 0);
    $readmemh("tests/cases/kernel_lane1.hex", kernel_file, 256);
    $readmemh("tests/cases/kernel_lane2.hex", kernel_file, 512);
    $readmemh("tests/cases/kernel_lane3.hex", kernel_file, 768);
    scenario_start = int'(scenario_file[5 * SCENARIO + 2]);
    scenario_pairs = int'(scenario_file[5 * SCENARIO + 3]);
    scenario_expect = int'(scenario_file[5 * SCENARIO + 4]);

    // a missing file only draws a warning
    if (scenario_file[5 * SCENARIO] !== LENGTH || scenario_file[5 * SCENARIO + 1] !== WINDOWS ||
        kernel_file[768] === '0 || stream_mem[3 * STREAM_PAIRS] === '0 || $isunknown(expect_file[scenario_expect]) ||
        $isunknown(config_file[(SCENARIO * LANES + LANES - 1) * TONES * 5])) begin
      fail("data files in tests/cases are missing or stale (run from the project root)");
      finish_run();
    end
  endtask

  // converter words

  function automatic logic [23:0] stream_pair(int lane, int pair);
    return stream_mem[lane * STREAM_PAIRS + src_start[lane] + modulo(pair - src_origin[lane], src_len[lane])];
  endfunction

  // word k carries pairs 2k and 2k + 1
  function automatic logic [47:0] stream_word(int lane, int word);
    return {stream_pair(lane, 2 * word + 1), stream_pair(lane, 2 * word)};
  endfunction

  function automatic int capture_edge(int lane, int word);
    return edge_after(adc_t[lane][word] + 2.0 * period);
  endfunction

  // model expectations of the scenario

  function automatic logic [67:0] expected(int window, int lane);
    return expect_file[scenario_expect + LANES * window + lane];
  endfunction

  function automatic logic [OUTCOME_BITS-1:0] outcome_word(int window);
    logic [OUTCOME_BITS-1:0] word;
    logic [67:0] line;
    word = '0;
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l]) begin
        line = expected(window, l);
        word[TONES * l +: TONES] = line[64 +: TONES];
      end
    return word;
  endfunction

  function automatic logic [31:0] config_word(int lane, int tone, int index);
    return config_file[((SCENARIO * LANES + lane) * TONES + tone) * 5 + index];
  endfunction

  // sequencer beats

  function automatic int push_beat(logic [63:0] data, logic last);
    seq_q_data.push_back(data);
    seq_q_last.push_back(last);
    seq_q_number.push_back(seq_pushed);
    seq_pushed++;
    return seq_pushed - 1;
  endfunction

  task automatic wait_taken(int number, output int accepted);
    int deadline;
    deadline = cycle_count + 2000;
    wait (seq_accept_edge.exists(number) || cycle_count >= deadline);
    if (!seq_accept_edge.exists(number)) begin
      fail($sformatf("sequencer beat %0d was never taken", number));
      accepted = -1;
    end else
      accepted = seq_accept_edge[number];
  endtask

  function automatic logic [63:0] beat_reg_write(int unit, int address, logic [31:0] value);
    return {OP_REG_WRITE, 5'd0, 3'(unit), 8'(address), 8'd0, value};
  endfunction

  function automatic logic [63:0] beat_reg_read(int unit, int address);
    return {OP_REG_READ, 5'd0, 3'(unit), 8'(address), 40'd0};
  endfunction

  function automatic logic [63:0] beat_kernel_read(int lane, int address);
    return {OP_KERNEL_READ, 6'd0, 2'(lane), 40'd0, 8'(address)};
  endfunction

  function automatic logic [63:0] beat_history_read(int lane, int index);
    return {OP_HISTORY_READ, 6'd0, 2'(lane), 40'd0, 8'(index)};
  endfunction

  function automatic logic [63:0] beat_trigger(logic [3:0] mask, int length, int count);
    return {OP_TRIGGER, 24'd0, 16'(count - 1), 8'(length - 1), 4'd0, mask};
  endfunction

  function automatic void queue_kernel_write(int lane, int address, logic [127:0] word);
    void'(push_beat({OP_KERNEL_WRITE, 6'd0, 2'(lane), 40'd0, 8'(address)}, 1'b0));
    void'(push_beat(word[63:0], 1'b0));
    void'(push_beat(word[127:64], 1'b1));
  endfunction

  task automatic settle_queue();
    int accepted;
    wait_taken(push_beat({OP_NOP, 56'd0}, 1'b1), accepted);
  endtask

  // requests and their replies

  function automatic logic [63:0] readback_head(logic [7:0] opcode, int address, int unit);
    return {PKT_READBACK, opcode, 8'(address), 5'd0, 3'(unit), 32'd0};
  endfunction

  function automatic int open_request(logic [63:0] head, logic [127:0] data, logic [127:0] mask);
    int id;
    id = requests;
    if (id >= REQUESTS_MAX) begin
      fail("request table is full");
      id = REQUESTS_MAX - 1;
    end
    requests++;
    request_head[id] = head;
    request_data[id] = data;
    request_mask[id] = mask;
    if (head[63:56] == PKT_ERROR)
      request_beats[id] = 1;
    else
      request_beats[id] = head[55:48] == OP_KERNEL_READ ? 3 : 2;
    request_done[id] = 1'b0;
    request_queue.push_back(id);
    return id;
  endfunction

  task automatic wait_request(int id);
    int deadline;
    deadline = cycle_count + 400;
    wait (request_done[id] || cycle_count >= deadline);
    if (!request_done[id])
      fail($sformatf("no reply to request %h", request_head[id]));
  endtask

  task automatic reg_read(int unit, int address, output logic [31:0] value);
    int id;
    int accepted;
    id = open_request(readback_head(OP_REG_READ, address, unit), '0, '0);
    wait_taken(push_beat(beat_reg_read(unit, address), 1'b1), accepted);
    wait_request(id);
    value = request_value[id][31:0];
    if (request_value[id][63:32] !== 0)
      fail($sformatf("READBACK of register %h of unit %0d has bits above 31: %h", address, unit,
                     request_value[id][63:0]));
  endtask

  task automatic check_reg(int unit, int address, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(unit, address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s (unit %0d register %h) reads %h, %h expected under mask %h", what, unit, address, value,
                     want, mask));
  endtask

  // a sweep read of a kind, for window w of the running readout
  function automatic int read_request(int kind, int readout, int window, output logic [63:0] beat);
    logic [67:0] line;
    int index;
    case (kind)
      KIND_TOP_REG: begin
        beat = beat_reg_read(4, 8'h00);
        return open_request(readback_head(OP_REG_READ, 8'h00, 4), {96'd0, ID_VALUE}, {64'd0, {64{1'b1}}});
      end
      KIND_LANE_REG: begin
        beat = beat_reg_read(WORST_LANE, 8'h14);
        return open_request(readback_head(OP_REG_READ, 8'h14, WORST_LANE), {96'd0, config_word(WORST_LANE, 0, 4)},
                            {64'd0, 32'hffff_ffff, 32'h0000_1f3f});
      end
      KIND_HISTORY: begin
        index = (rd_round0[readout] + window - 1) % 256;
        line = expected(window - 1, 1);
        beat = beat_history_read(1, index);
        return open_request(readback_head(OP_HISTORY_READ, index, 1), {64'd0, line[63:0]}, {64'd0, {64{1'b1}}});
      end
      KIND_KERNEL: begin
        index = window % LENGTH;
        beat = beat_kernel_read(IDLE_LANE, index);
        return open_request(readback_head(OP_KERNEL_READ, index, IDLE_LANE), kernel_file[256 * IDLE_LANE + index],
                            {128{1'b1}});
      end
      default: begin
        beat = beat_kernel_read(WORST_LANE, 0);
        return open_request({PKT_ERROR, ERR_BUSY_LANE, 13'd0, 3'(WORST_LANE), 24'd0, OP_KERNEL_READ}, '0, '0);
      end
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_TOP_REG: return "top REG_READ";
      KIND_LANE_REG: return "lane REG_READ";
      KIND_HISTORY: return "HISTORY_READ";
      KIND_KERNEL: return "KERNEL_READ of the idle lane";
      default: return "KERNEL_READ of a busy lane (ERROR)";
    endcase
  endfunction

  function automatic void reply_arrived(int done);
    int id;
    logic [127:0] data;
    if (request_queue.size() == 0) begin
      fail($sformatf("unexpected packet %h", cur_beat[0]));
      return;
    end
    id = request_queue.pop_front();
    data = {cur_beat[2], cur_beat[1]};
    if (request_beats[id] == 2)
      data[127:64] = '0;
    if (request_beats[id] == 1)
      data = '0;
    if (cur_beat[0] !== request_head[id] || cur_count != request_beats[id])
      fail($sformatf("reply %h with %0d beats, %h with %0d expected", cur_beat[0], cur_count, request_head[id],
                     request_beats[id]));
    else if ((data & request_mask[id]) !== (request_data[id] & request_mask[id]))
      fail($sformatf("reply to %h carries %h, %h expected", request_head[id], data, request_data[id]));
    request_value[id] = data;
    request_done[id] = 1'b1;
    last_reply_end = done;
  endfunction

  // Replies to the bursts. ERROR packets keep the order of their requests but may be dropped, and a ROUND read
  // is answered by a READBACK or rejected, so each ERROR is matched to the first request that it fits. READBACK
  // is the lowest kind and can come after later ERRORs, so its ROUND value is checked against the oldest read
  // not yet answered.
  function automatic void burst_reply();
    int value;
    if (cur_beat[0][63:56] == PKT_READBACK && cur_count == 2 && round_read_low.size() != 0 &&
        cur_beat[0] === readback_head(OP_REG_READ, 8'h03, 4)) begin
      value = int'(cur_beat[1][7:0]);
      if (cur_beat[1][63:8] !== 0 ||
          modulo(value - round_read_low[0], 256) > rounds_formed + 1 - round_read_low[0])
        fail($sformatf("ROUND reads %h, between %0d and %0d expected (mod 256)", cur_beat[1], round_read_low[0],
                       rounds_formed + 1));
      void'(round_read_low.pop_front());
      readbacks_seen++;
      return;
    end
    while (burst_errors.size() != 0 && burst_errors[0] !== cur_beat[0])
      void'(burst_errors.pop_front());
    if (cur_beat[0][63:56] != PKT_ERROR || cur_count != 1 || burst_errors.size() == 0) begin
      fail($sformatf("unexpected packet %h", cur_beat[0]));
      return;
    end
    void'(burst_errors.pop_front());
    errors_seen++;
    if (!error_codes.exists(int'(cur_beat[0][55:48])))
      error_codes[int'(cur_beat[0][55:48])] = 0;
    error_codes[int'(cur_beat[0][55:48])]++;
  endfunction

  // rounds

  // The model's vectors cover the scenario's windows, and a longer readout is checked against the outcome bus after.
  function automatic bit modelled(int readout, int window);
    return rd_scenario[readout] && window < WINDOWS;
  endfunction

  function automatic void round_formed(int formed);
    int serial;
    int readout;
    int window;
    serial = rounds_formed;
    if (!rd_active || serial >= ROUNDS_MAX) begin
      fail($sformatf("outcome_valid with no round due (outcome %h)", outcome_data));
      return;
    end
    readout = readouts - 1;
    window = serial - rd_first[readout];
    rounds_formed++;
    round_edge[serial] = formed;
    round_readout[serial] = readout;
    round_window[serial] = window;
    round_outcome[serial] = outcome_data;
    round_port[serial] = formed < CYCLES_MAX ? port_kind[formed] : 8'h00;
    round_delay[serial] = -1;
    for (int l = 0; l < LANES; l++)
      if (!readout_mask[l] && outcome_data[TONES * l +: TONES] != 0)
        fail($sformatf("outcome word %h has bits of lane %0d outside the mask", outcome_data, l));
    if (modelled(readout, window) && outcome_data !== outcome_word(window))
      fail($sformatf("outcome word of window %0d: %h, the model gives %h", window, outcome_data,
                     outcome_word(window)));
    if (window > 0 && formed - round_edge[serial - 1] != rd_length[readout])
      fail($sformatf("rounds %0d and %0d are %0d cycles apart, not %0d", serial - 1, serial,
                     formed - round_edge[serial - 1], rd_length[readout]));
    if (window == rd_windows[readout] - 1)
      rd_active = 1'b0;
  endfunction

  // Latency of lane l's window: from the converter edge that captured the word of its last pair to the edge that
  // puts the event's second beat on the top outputs.
  function automatic real lane_latency(int serial, int lane, int launch2);
    int last_edge;
    int pair;
    int word;
    int readout;
    readout = round_readout[serial];
    last_edge = rd_T[readout] + 5 + lane_delay[lane] + (round_window[serial] + 1) * rd_length[readout] - 1;
    pair = last_edge - base[lane];
    word = pair >>> 1;
    if (lane == WORST_LANE && pair % 2 != 1)
      fail($sformatf("window %0d of lane %0d ends on pair %0d, not on a word's second pair", round_window[serial],
                     lane, pair));
    if (word < 0 || word >= adc_count[lane] || word >= WORDS_MAX) begin
      fail($sformatf("no capture time for word %0d of lane %0d", word, lane));
      return 0.0;
    end
    return edge_time(launch2) - adc_t[lane][word];
  endfunction

  function automatic void event_arrived(int launch1, int launch2);
    int serial;
    int window;
    int combo;
    real latency;
    logic [3:0] marked;
    logic [31:0] counts;
    logic [OUTCOME_BITS-1:0] outcome;
    logic [OUTCOME_BITS-1:0] event_bits;
    logic [63:0] want_head;
    logic [63:0] want_body;
    serial = events_seen;
    events_seen++;
    if (serial >= rounds_formed) begin
      fail($sformatf("EVENT %h %h before its round was formed", cur_beat[0], cur_beat[1]));
      return;
    end
    window = round_window[serial];

    // Contents against the model's outcomes, with references and counts kept per lane. The readouts that move the
    // converter phase have no model, so their outcome word is taken from the outcome bus and their marks from the
    // packet.
    if (modelled(round_readout[serial], window)) begin
      outcome = outcome_word(window);
      marked = '0;
    end else begin
      outcome = round_outcome[serial];
      marked = cur_beat[0][7:4] & readout_mask;
    end
    round_marked[serial] = marked;
    event_bits = '0;
    counts = '0;
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l] && !marked[l]) begin
        event_bits[TONES * l +: TONES] = outcome[TONES * l +: TONES] ^ reference[l];
        counts[8 * l +: 8] = 8'(pending[l] + 1);
        reference[l] = outcome[TONES * l +: TONES];
        pending[l] = 0;
      end else if (readout_mask[l])
        pending[l] = pending[l] < 254 ? pending[l] + 1 : 254;
    want_head = {PKT_EVENT, 8'(serial), counts, 8'd0, marked, readout_mask};
    want_body = {36'd0, outcome, 4'd0, event_bits};
    if (cur_beat[0] !== want_head || cur_beat[1] !== want_body)
      fail($sformatf("EVENT of window %0d: %h %h, %h %h expected", window, cur_beat[0], cur_beat[1], want_head,
                     want_body));
    round_delay[serial] = launch2 - round_edge[serial] - 2;
    if (!rd_timed[round_readout[serial]])
      return;

    // timing
    latency = 0.0;
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l]) begin
        real lane_value;
        lane_value = lane_latency(serial, l, launch2);
        latency = lane_value > latency ? lane_value : latency;
      end
    if (latency > limit_ns)
      fail($sformatf("event latency %0.3f ns of window %0d exceeds %0.3f ns (case %0d, %s)", latency, window,
                     limit_ns, rd_case[round_readout[serial]], read_name(serial)));
    if (latency > latency_worst) begin
      latency_worst = latency;
      worst_round = serial;
    end
    if (latency > case_worst[rd_case[round_readout[serial]]]) begin
      case_worst[rd_case[round_readout[serial]]] = latency;
      case_worst_round[rd_case[round_readout[serial]]] = serial;
    end
    if (round_port[serial] == PKT_READBACK)
      readback_on_port++;
    if (round_delay[serial] > 0)
      delayed_rounds++;
    if (round_kind[serial] >= 0) begin
      combo = round_offset[serial] - OFFSET_FIRST;
      combo_runs[round_kind[serial]][combo]++;
      if (latency > combo_worst[round_kind[serial]][combo])
        combo_worst[round_kind[serial]][combo] = latency;
      if (round_delay[serial] > combo_delay[round_kind[serial]][combo])
        combo_delay[round_kind[serial]][combo] = round_delay[serial];
      if (round_port[serial] == PKT_READBACK || round_port[serial] == PKT_ERROR)
        combo_on_port[round_kind[serial]][combo]++;
    end

    // with the stream free the event's beats follow the round at once
    if (round_kind[serial] < 0 && round_edge[serial] >= 2 && port_kind[round_edge[serial]] == 8'h00 &&
        port_kind[round_edge[serial] - 1] == 8'h00 && port_kind[round_edge[serial] - 2] == 8'h00) begin
      free_rounds++;
      if (launch1 != round_edge[serial] + 1 || launch2 != round_edge[serial] + 2)
        fail($sformatf("EVENT of window %0d left at edges %0d and %0d with the stream free, %0d and %0d expected",
                       window, launch1, launch2, round_edge[serial] + 1, round_edge[serial] + 2));
    end

    // a packet already under way delays the event by at most 2 cycles
    if (round_delay[serial] > 2)
      fail($sformatf("EVENT of window %0d left %0d cycles late (%s)", window, round_delay[serial],
                     read_name(serial)));
  endfunction

  // A packet whose first beat leaves after edge F was still waiting when the round of edge F was formed, and one
  // whose last beat leaves after F was under way.
  function automatic void scores_arrived(int first_launch, int last_launch);
    int serial;
    int beat;
    logic [67:0] line;
    serial = scores_seen;
    while (scores_may_drop && serial < events_seen && cur_beat[0][55:48] !== 8'(serial)) begin
      serial++;
      scores_dropped++;
    end
    scores_seen = serial + 1;
    if (serial >= events_seen) begin
      fail($sformatf("SCORES %h ahead of its EVENT", cur_beat[0]));
      return;
    end
    for (int n = serial + 1; n < rounds_formed; n++)
      if (round_edge[n] < last_launch && round_met[n] == 0)
        round_met[n] = first_launch > round_edge[n] ? SCORES_WAITING : SCORES_UNDER_WAY;
    if (cur_beat[0] !== {PKT_SCORES, 8'(serial), 40'd0, round_marked[serial], readout_mask})
      fail($sformatf("SCORES header %h of window %0d", cur_beat[0], round_window[serial]));
    if (!modelled(round_readout[serial], round_window[serial]))
      return;
    beat = 1;
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l]) begin
        line = expected(round_window[serial], l);
        if (cur_beat[beat] !== line[63:0])
          fail($sformatf("SCORES of window %0d lane %0d: %h, the model gives %h", round_window[serial], l,
                         cur_beat[beat], line[63:0]));
        beat++;
      end
  endfunction

  function automatic int packet_length(logic [63:0] head);
    case (head[63:56])
      PKT_EVENT: return 2;
      PKT_SCORES: return 1 + $countones(readout_mask);
      PKT_READBACK: return head[55:48] == OP_KERNEL_READ ? 3 : 2;
      PKT_ERROR: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic void take_beat(logic [63:0] data, logic last, int launch, int at);
    if (term_expect == 2) begin
      if (data !== {PKT_TERMINATOR, 56'd0} || last !== 1'b1)
        fail($sformatf("first decoder beat after reset is %h, not a TERMINATOR", data));
      term_expect = 1;
      return;
    end
    if (term_expect == 1) begin
      if (data !== {PKT_MARKER, 56'd0} || last !== 1'b1)
        fail($sformatf("second decoder beat after reset is %h, not a MARKER", data));
      term_expect = 0;
      return;
    end
    if (cur_count == 0) begin
      cur_expected = packet_length(data);
      if (cur_expected == 0) begin
        fail($sformatf("decoder packet of unknown type: %h", data));
        cur_expected = 1;
      end
    end
    if (cur_count < 8) begin
      cur_beat[cur_count] = data;
      cur_launch[cur_count] = launch;
    end
    cur_count++;
    if (last) begin
      if (cur_count != cur_expected)
        fail($sformatf("decoder packet %h has %0d beats, %0d expected", cur_beat[0], cur_count, cur_expected));
      else
        case (cur_beat[0][63:56])
          PKT_EVENT: event_arrived(cur_launch[0], cur_launch[1]);
          PKT_SCORES: scores_arrived(cur_launch[0], launch);
          default:
            if (bursts_open && request_queue.size() == 0)
              burst_reply();
            else
              reply_arrived(at);
        endcase
      cur_count = 0;
    end else if (cur_count >= cur_expected)
      fail($sformatf("decoder packet %h lacks dec_last on beat %0d", cur_beat[0], cur_count));
  endfunction

  // Sampled at edge at: the outputs that edge at - 1 launched.
  function automatic void monitor(int at);
    logic [7:0] kind;
    if (core_rst_n !== 1'b1)
      return;
    kind = 8'h00;
    if (dec_valid === 1'b1)
      kind = cur_count == 0 ? dec_data[63:56] : cur_beat[0][63:56];
    if (at >= 1 && at - 1 < CYCLES_MAX)
      port_kind[at - 1] = kind;
    if (outcome_valid === 1'b1)
      round_formed(at - 1);
    if (dec_valid === 1'b1) begin
      quiet_cycles = 0;
      if (dec_ready === 1'b1)
        take_beat(dec_data, dec_last, at - 1, at);
    end else
      quiet_cycles++;
  endfunction

  // converter cases

  // The converter clocks slip to the new phase while their resets are held.
  task automatic set_phase(real phase);
    at_offset(0.35);
    for (int l = 0; l < LANES; l++)
      adc_rst_n[l] = 1'b0;
    wait_cycles(2);
    for (int l = 0; l < LANES; l++) begin
      wander_left[l] = 0;
      adc_slip[l] = phase - adc_phase[l];
      while (adc_slip[l] < 0.0)
        adc_slip[l] = adc_slip[l] + 2.0 * period;
    end
    wander_now = 0.0;
    wait_cycles(12);
    at_offset(0.3);
    for (int l = 0; l < LANES; l++)
      adc_rst_n[l] = 1'b1;
    wait_cycles(30);
  endtask

  task automatic learn_alignment(int lane);
    logic [31:0] status;
    int polls;
    int newest;
    polls = 0;
    do begin
      reg_read(lane, 8'h00, status);
      polls++;
    end while (!status[1] && polls < 20);
    if (!status[1])
      fail($sformatf("lane %0d STATUS %h never shows the read side running", lane, status));
    late_bit[lane] = status[0];
    newest = adc_count[lane] - 1;
    base[lane] = capture_edge(lane, newest) + 4 + late_bit[lane] - 2 * newest;
  endtask

  task automatic apply_wander(real amount);
    for (int l = 0; l < LANES; l++)
      wander_left[l] = int'(amount / (2.0 * WANDER_STEP * period));
    wait (wander_left[0] == 0 && wander_left[1] == 0 && wander_left[2] == 0 && wander_left[3] == 0);
    wander_now = amount;
    wait_cycles(8);
  endtask

  task automatic check_lane_status(int lane);
    logic [31:0] status;
    reg_read(lane, 8'h00, status);
    if (status[3:0] !== {2'b00, 1'b1, 1'(late_bit[lane])})
      fail($sformatf("lane %0d STATUS %h: running, late %0d, no fill error and no marked window expected", lane,
                     status, late_bit[lane]));
  endtask

  // readouts

  task automatic configure();
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l])
        for (int t = 0; t < TONES; t++)
          for (int i = 0; i < 5; i++)
            void'(push_beat(beat_reg_write(l, 8'h10 + 8 * t + i, config_word(l, t, i)), 1'b1));
    for (int l = 0; l < LANES; l++) begin
      void'(push_beat(beat_reg_write(4, 8'h10 + l, lane_delay[l]), 1'b1));
      void'(push_beat(beat_reg_write(l, 8'h00, 32'h0000_000c), 1'b1));
    end
    settle_queue();
  endtask

  task automatic schedule_reads(int readout);
    int combo;
    int kind;
    int offset;
    int plan;
    int serial;
    int id;
    int accepted;
    int first_edge;
    logic [63:0] beat;
    wait (rounds_formed > rd_first[readout]);
    first_edge = round_edge[rd_first[readout]];
    combo = 0;
    for (int w = 1; w < WINDOWS && combo < COMBOS; w++) begin
      kind = combo % KINDS;
      offset = OFFSET_FIRST + combo / KINDS;
      plan = first_edge + w * LENGTH + offset;
      wait_edge(plan - 1);

      // The readback place is free only from the edge after the last beat of the previous reply.
      if (request_queue.size() != 0 || last_reply_end > plan - 2)
        continue;
      serial = rd_first[readout] + w;
      id = read_request(kind, readout, w, beat);
      round_kind[serial] = kind;
      round_offset[serial] = offset;
      wait_taken(push_beat(beat, 1'b1), accepted);
      if (accepted != plan)
        fail($sformatf("read planned for edge %0d was taken at edge %0d", plan, accepted));
      combo++;
    end
    if (combo < COMBOS)
      fail($sformatf("only %0d of %0d read alignments fitted into the readout", combo, COMBOS));
  endtask

  function automatic int open_readout(int plan, int length, int windows, bit scenario, int converter_case);
    int readout;
    readout = readouts;
    readouts++;
    rd_T[readout] = plan;
    rd_first[readout] = rounds_formed;
    rd_round0[readout] = rounds_formed % 256;
    rd_case[readout] = converter_case;
    rd_length[readout] = length;
    rd_windows[readout] = windows;
    rd_scenario[readout] = scenario;
    rd_timed[readout] = scenario;
    for (int w = 0; w < windows; w++) begin
      round_kind[rounds_formed + w] = -1;
      round_offset[rounds_formed + w] = 0;
      round_met[rounds_formed + w] = 0;
    end
    return readout;
  endfunction

  task automatic close_readout(int readout);
    int deadline;
    int last;
    last = rd_first[readout] + rd_windows[readout];
    deadline = cycle_count + rd_windows[readout] * rd_length[readout] + 200;
    wait ((scores_seen >= last && quiet_cycles >= 8) || cycle_count >= deadline);
    if (rounds_formed != last || events_seen != last || scores_seen != last)
      fail($sformatf("readout %0d: %0d rounds, %0d events and %0d score packets of %0d", readout,
                     rounds_formed - rd_first[readout], events_seen - rd_first[readout],
                     scores_seen - rd_first[readout], rd_windows[readout]));
    rd_active = 1'b0;
  endtask

  task automatic start_trigger(int plan, int length, int windows);
    int accepted;
    wait_edge(plan - 1);
    rd_active = 1'b1;
    wait_taken(push_beat(beat_trigger(readout_mask, length, windows), 1'b1), accepted);
    if (accepted != plan)
      fail($sformatf("trigger planned for edge %0d was taken at edge %0d", plan, accepted));
  endtask

  task automatic readout(int converter_case);
    int plan;
    int readout;
    logic [23:0] pair;
    configure();

    // lane 0's windows end on the second pair of a converter word
    plan = cycle_now() + 30;
    if (modulo(plan + 4 + lane_delay[WORST_LANE] - base[WORST_LANE], 2) != 1)
      plan++;
    wait_edge(plan - 20);
    for (int l = 0; l < LANES; l++) begin
      src_start[l] = scenario_start;
      src_len[l] = scenario_pairs;
      src_origin[l] = plan + 5 + lane_delay[l] - base[l];
    end
    readout = open_readout(plan, LENGTH, WINDOWS, 1'b1, converter_case);
    start_trigger(plan, LENGTH, WINDOWS);
    schedule_reads(readout);
    close_readout(readout);

    // the first window started on the scenario's first pair, and no window was marked
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l]) begin
        pair = stream_mem[l * STREAM_PAIRS + scenario_start];
        check_reg(l, 8'h01, {4'd0, pair[23:12], 4'd0, pair[11:0]}, 32'h0fff_0fff, "FIRST_SAMPLE");
        check_lane_status(l);
      end
  endtask

  // A converter reset releases the read side a fixed number of edges after a converter edge, so late comes out the
  // same after every reset. We move the phase by an odd number of core cycles while the lanes are busy and let the
  // fill error restart the read side once they are idle, which gives the other value at the same final phase.
  task automatic restart_after_wander(real amount);
    int plan;
    int readout;
    logic [31:0] status;
    int polls;
    plan = cycle_now() + 20;
    readout = open_readout(plan, RESTART_LENGTH, RESTART_WINDOWS, 1'b0, -1);
    start_trigger(plan, RESTART_LENGTH, RESTART_WINDOWS);
    for (int l = 0; l < LANES; l++)
      wander_left[l] = int'(amount / (2.0 * WANDER_STEP * period));
    close_readout(readout);
    if (wander_left[0] != 0)
      fail("the converter phase was still moving when the readout ended");
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l]) begin
        polls = 0;
        do begin
          wait_cycles(8);
          reg_read(l, 8'h00, status);
          polls++;
        end while (!(status[2] && status[1]) && polls < 20);
        if (!status[2])
          fail($sformatf("lane %0d STATUS %h: no fill error after the phase moved %0.3f ns", l, status, amount));
      end
  endtask

  task automatic converter_case(real phase, int late_wanted);
    set_phase(phase);
    for (int l = 0; l < LANES; l++)
      learn_alignment(l);
    if (late_bit[WORST_LANE] != late_wanted) begin
      set_phase(phase + period);
      restart_after_wander(RESTART_WANDER * period);
      for (int l = 0; l < LANES; l++)
        learn_alignment(l);
    end
    if (late_bit[WORST_LANE] != late_wanted)
      fail($sformatf("late %0d was not reached with the adc edge %0.3f ns after a core edge", late_wanted, phase));

    for (int wander = 0; wander < 2; wander++) begin
      if (wander == 1)
        apply_wander(2.0 * WANDER_STEP * period * WANDER_CYCLES);
      case_phase[cases] = phase;
      case_late[cases] = late_bit[WORST_LANE];
      case_wander[cases] = wander_now;
      case_worst[cases] = 0.0;
      case_worst_round[cases] = -1;
      cases++;
      readout(cases - 1);
    end
  endtask

  // held-back SCORES case

  function automatic int random_below(int bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(bound));
  endfunction

  function automatic logic [63:0] error_head(logic [7:0] code, int unit, logic [7:0] opcode);
    return {PKT_ERROR, code, 13'd0, 3'(unit), 24'd0, opcode};
  endfunction

  function automatic void burst_packet();
    int lane;
    int tone;
    logic [7:0] opcode;
    case (random_below(3))
      0: begin
        round_reads++;
        round_read_low.push_back(rounds_formed);
        burst_errors.push_back(error_head(ERR_READBACK_FULL, 4, OP_REG_READ));
        burst_beats.push_back(push_beat(beat_reg_read(4, 8'h03), 1'b1));
      end
      // The write carries the value already set, so a write that reached an idle lane would change nothing.
      1: begin
        lane = random_below(LANES);
        tone = random_below(TONES);
        busy_writes++;
        burst_errors.push_back(error_head(ERR_BUSY_LANE, lane, OP_REG_WRITE));
        burst_beats.push_back(push_beat(beat_reg_write(lane, 8'h14 + 8 * tone, config_word(lane, tone, 4)), 1'b1));
      end
      default: begin
        opcode = 8'(7 + random_below(249));
        bad_packets++;
        burst_errors.push_back(error_head(ERR_BAD_PACKET, 4, opcode));
        burst_beats.push_back(push_beat({opcode, 56'd0}, 1'b1));
      end
    endcase
  endfunction

  task automatic send_bursts(int first, int last);
    int start;
    int length;
    start = first + 1 + random_below(2 * BURST_SPACING - 1);
    while (start <= last) begin
      wait (cycle_count >= start);
      length = BURST_SHORTEST + random_below(BURST_LONGEST - BURST_SHORTEST + 1);
      for (int i = 0; i < length; i++)
        burst_packet();
      bursts++;
      start = start + 1 + random_below(2 * BURST_SPACING - 1);
    end
  endtask

  task automatic drift_lane(int lane, real amount, real step);
    wander_step[lane] = step;
    wander_left[lane] = int'(amount / step);
    wait (wander_left[lane] == 0);
    wander_step[lane] = 2.0 * WANDER_STEP * period;
    wait_cycles(8);
  endtask

  task automatic scores_case(int late_wanted, real drift);
    int plan;
    int readout;
    int last;
    int deadline;
    int accepted;
    int last_accepted;
    int waiting;
    int under_way;
    int delayed;
    int most_late;
    int rejects;
    int errors_expected;
    logic [23:0] pair;
    logic [7:0] status;

    readout_mask = SCORES_MASK;
    lane_delay = SCORES_DELAY;

    // converter phase, and a restart when the converter reset gave the other late
    set_phase(SCORES_PHASE * period);
    for (int l = 0; l < LANES; l++)
      learn_alignment(l);
    if (late_bit[WORST_LANE] != late_wanted) begin
      set_phase(SCORES_PHASE * period + period);
      restart_after_wander(RESTART_WANDER * period);
      for (int l = 0; l < LANES; l++)
        learn_alignment(l);
    end
    if (late_bit[WORST_LANE] != late_wanted)
      fail($sformatf("late %0d was not reached with the adc edge %0.3f ns after a core edge", late_wanted,
                     SCORES_PHASE * period));

    // registers, sticky bits and counters
    configure();
    void'(push_beat(beat_reg_write(4, 8'h01, 32'h0000_00ff), 1'b1));
    for (int address = 8'h04; address <= 8'h07; address++)
      void'(push_beat(beat_reg_write(4, address, 32'd0), 1'b1));
    settle_queue();

    drift_lane(WORST_LANE, drift, SCORES_STEP * period);
    check_lane_status(WORST_LANE);

    // lane 0's windows end on the second pair of a converter word
    plan = cycle_now() + 30;
    if (modulo(plan + 4 + lane_delay[WORST_LANE] - base[WORST_LANE], 2) != 1)
      plan++;
    wait_edge(plan - 20);
    for (int l = 0; l < LANES; l++) begin
      src_start[l] = scenario_start;
      src_len[l] = scenario_pairs;
      src_origin[l] = plan + 5 + lane_delay[l] - base[l];
    end
    case_phase[cases] = SCORES_PHASE * period;
    case_late[cases] = late_bit[WORST_LANE];
    case_wander[cases] = drift;
    case_worst[cases] = 0.0;
    case_worst_round[cases] = -1;
    cases++;
    readout = open_readout(plan, LENGTH, SCORES_WINDOWS, 1'b1, cases - 1);
    last = rd_first[readout] + SCORES_WINDOWS;
    scores_may_drop = 1'b1;
    bursts_open = 1'b1;
    start_trigger(plan, LENGTH, SCORES_WINDOWS);
    send_bursts(plan, plan + LENGTH * (SCORES_WINDOWS - BURST_MARGIN));

    deadline = cycle_count + SCORES_WINDOWS * LENGTH + 400;
    wait ((events_seen >= last && quiet_cycles >= 8) || cycle_count >= deadline);
    rd_active = 1'b0;
    bursts_open = 1'b0;
    if (rounds_formed != last || events_seen != last)
      fail($sformatf("%0d rounds and %0d events of %0d", rounds_formed - rd_first[readout],
                     events_seen - rd_first[readout], SCORES_WINDOWS));
    if (scores_seen < last) begin
      scores_dropped = scores_dropped + last - scores_seen;
      scores_seen = last;
    end

    // every burst beat reached busy lanes
    last_accepted = -1;
    foreach (burst_beats[i]) begin
      if (!seq_accept_edge.exists(burst_beats[i])) begin
        fail($sformatf("sequencer beat %0d was never taken", burst_beats[i]));
        continue;
      end
      accepted = seq_accept_edge[burst_beats[i]];
      last_accepted = accepted > last_accepted ? accepted : last_accepted;
    end
    if (last_accepted >= round_edge[last - 1] - 1)
      fail($sformatf("a burst beat was taken at edge %0d, too close to the last round at edge %0d", last_accepted,
                     round_edge[last - 1]));

    // lanes: first samples, late, and no fill error or marked window
    for (int l = 0; l < LANES; l++)
      if (readout_mask[l]) begin
        pair = stream_mem[l * STREAM_PAIRS + scenario_start];
        check_reg(l, 8'h01, {4'd0, pair[23:12], 4'd0, pair[11:0]}, 32'h0fff_0fff, "FIRST_SAMPLE");
        check_lane_status(l);
      end

    // top counters and sticky bits against the packets seen
    rejects = round_reads - readbacks_seen;
    errors_expected = busy_writes + bad_packets + rejects;
    status = {errors_seen < errors_expected, 2'b00, scores_dropped > 0, bad_packets > 0, rejects > 0,
              busy_writes > 0, 1'b0};
    check_reg(4, 8'h01, 32'(status), 32'h0000_00ff, "top STATUS");
    check_reg(4, 8'h04, 32'd0, 32'hffff_ffff, "TRIGGER_REJECTS");
    check_reg(4, 8'h05, 32'(scores_dropped), 32'hffff_ffff, "SCORE_DROPS");
    check_reg(4, 8'h06, 32'd0, 32'hffff_ffff, "EVENT_DROPS");
    check_reg(4, 8'h07, 32'(rejects), 32'hffff_ffff, "READBACK_REJECTS");

    waiting = 0;
    under_way = 0;
    delayed = 0;
    most_late = 0;
    for (int n = rd_first[readout]; n < last; n++) begin
      waiting += round_met[n] == SCORES_WAITING;
      under_way += round_met[n] == SCORES_UNDER_WAY;
      delayed += round_delay[n] > 0;
      most_late = round_delay[n] > most_late ? round_delay[n] : most_late;
    end
    $display("adc edge %0.3f ns after a core edge, late %0d, lane 0 %0.3f ns earlier, c_k - t_k %0.3f ns",
             SCORES_PHASE * period, late_bit[WORST_LANE], drift, 3.0 * period - SCORES_PHASE * period);
    $display("%0d bursts: %0d ROUND reads, %0d writes to busy lanes, %0d unknown opcodes", bursts, round_reads,
             busy_writes, bad_packets);
    $display("%0d ERRORs seen (0x02 %0d, 0x03 %0d, 0x04 %0d), %0d dropped, %0d READBACKs", errors_seen,
             error_codes.exists(2) ? error_codes[2] : 0, error_codes.exists(3) ? error_codes[3] : 0,
             error_codes.exists(4) ? error_codes[4] : 0, errors_expected - errors_seen, readbacks_seen);
    $display("%0d events, %0d SCORES dropped, %0d events formed while a SCORES packet waited, %0d while one was sent",
             events_seen - rd_first[readout], scores_dropped, waiting, under_way);
    $display("%0d events delayed, at most %0d cycles, %0d left with the stream free", delayed, most_late,
             free_rounds);
    if (worst_round >= 0)
      $display("worst: %0.3f ns, window %0d, event %0d cycles late, port at formation %s, SCORES %s", latency_worst,
               round_window[worst_round], round_delay[worst_round], packet_name(round_port[worst_round]),
               round_met[worst_round] == SCORES_WAITING ? "waiting" :
               round_met[worst_round] == SCORES_UNDER_WAY ? "under way" : "clear");
    $display("FIGURE scores_event_latency_ns %0.3f", latency_worst);

    if (waiting + under_way == 0)
      fail("no event was formed while a SCORES packet waited or was under way");
    if (latency_worst <= 0.0)
      fail("no event latency was measured");
    if (errors_seen == 0 || errors_seen > errors_expected)
      fail($sformatf("%0d ERRORs seen of %0d requests that could give one", errors_seen, errors_expected));
  endtask

  task automatic power_up();
    for (int l = 0; l < LANES; l++)
      adc_rst_n[l] = 1'b0;
    core_rst_n = 1'b0;
    term_expect = 2;
    wait_cycles(8);
    for (int l = 0; l < LANES; l++) begin
      at_offset(0.3);
      adc_rst_n[l] = 1'b1;
    end
    at_offset(0.6);
    core_rst_n = 1'b1;
    void'(push_beat({OP_NOP, 56'd0}, 1'b1));
    wait_cycles(20);
    if (term_expect != 0)
      fail("no TERMINATOR and MARKER after the core reset");
    check_reg(4, 8'h00, ID_VALUE, 32'hffff_ffff, "ID");
  endtask

  function automatic string packet_name(logic [7:0] kind);
    case (kind)
      8'h00: return "idle";
      PKT_EVENT: return "EVENT";
      PKT_SCORES: return "SCORES";
      PKT_READBACK: return "READBACK";
      PKT_ERROR: return "ERROR";
      default: return $sformatf("%h", kind);
    endcase
  endfunction

  function automatic string read_name(int serial);
    if (round_kind[serial] < 0)
      return "no read";
    return $sformatf("%s accepted at F%0d", kind_name(round_kind[serial]), round_offset[serial]);
  endfunction

  task automatic report();
    int serial;
    for (int c = 0; c < cases; c++) begin
      serial = case_worst_round[c];
      if (serial < 0)
        continue;
      $display("case %0d: adc edge %0.3f ns after a core edge, late %0d, wander %0.3f ns: worst %0.3f ns, %s", c,
               case_phase[c], case_late[c], case_wander[c], case_worst[c],
               $sformatf("window %0d, %s, event %0d cycles late, port at formation %s", round_window[serial],
                         read_name(serial), round_delay[serial], packet_name(round_port[serial])));
    end
    for (int k = 0; k < KINDS; k++)
      for (int o = 0; o < OFFSETS; o++)
        $display("read %s accepted at F%0d: worst %0.3f ns over %0d cases, event up to %0d cycles late, %s",
                 kind_name(k), OFFSET_FIRST + o, combo_worst[k][o], combo_runs[k][o], combo_delay[k][o],
                 $sformatf("its packet on the port at formation in %0d", combo_on_port[k][o]));
    if (worst_round >= 0)
      $display("worst: %0.3f ns in case %0d, window %0d, %s, event %0d cycles late, port at formation %s",
               latency_worst, rd_case[round_readout[worst_round]], round_window[worst_round], read_name(worst_round),
               round_delay[worst_round], packet_name(round_port[worst_round]));
    $display("%0d rounds, %0d with a READBACK beat on the port at formation, %0d events delayed, %0d free rounds",
             rounds_formed, readback_on_port, delayed_rounds, free_rounds);
    $display("FIGURE readback_event_latency_ns %0.3f", latency_worst);
  endtask

  // intended alignment: the worst phase with late 1 and wander, and a READBACK under way at some formation
  function automatic void check_alignment();
    bit worst_case_run;
    worst_case_run = 1'b0;
    for (int c = 0; c < cases; c++)
      if (case_phase[c] < PHASE_NS[0] * period + 0.001 && case_late[c] == 1 && case_wander[c] > 1.9 &&
          case_worst_round[c] >= 0)
        worst_case_run = 1'b1;
    if (!worst_case_run)
      fail("no readout ran at the worst converter phase with late 1 and wander");
    if (readback_on_port == 0)
      fail("no round was formed while a READBACK beat was on the decoder port");
    if (delayed_rounds == 0)
      fail("no event was delayed by a packet under way");
    if (free_rounds == 0)
      fail("no event left with the stream free");
    if (latency_worst <= 0.0)
      fail("no event latency was measured");
    if (request_queue.size() != 0)
      fail($sformatf("%0d requests had no reply", request_queue.size()));
  endfunction

  // clocks

  initial begin
    wait (clocks_go);
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_go);
    forever begin
      #(5.0 * period);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk)
    cycle_count = cycle_now();

  // The bus holds each word from 0.9 ns after the launching edge to 0.2 ns after the capturing one, and carries
  // the inverted word in between. A slip goes into the low phase, wander shortens it.
  for (genvar g = 0; g < LANES; g++) begin : g_converter
    always @(posedge adc_clk[g]) begin
      if (adc_count[g] < WORDS_MAX)
        adc_t[g][adc_count[g]] = $realtime;
      adc_count[g] = adc_count[g] + 1;
      #(0.2 * period);
      adc_data[g] = ~adc_data[g];
      #(0.7 * period);
      adc_data[g] = stream_word(g, adc_count[g]);
    end

    initial begin
      real low;
      wait (clocks_go);
      #(period / 2.0 + adc_phase[g]);
      forever begin
        adc_clk[g] = 1'b1;
        #(period);
        adc_clk[g] = 1'b0;
        low = period + adc_slip[g];
        adc_phase[g] = adc_phase[g] + adc_slip[g];
        adc_slip[g] = 0.0;
        if (wander_left[g] > 0) begin
          low = low - wander_step[g];
          adc_phase[g] = adc_phase[g] - wander_step[g];
          wander_left[g] = wander_left[g] - 1;
        end
        while (adc_phase[g] >= 2.0 * period)
          adc_phase[g] = adc_phase[g] - 2.0 * period;
        while (adc_phase[g] < 0.0)
          adc_phase[g] = adc_phase[g] + 2.0 * period;
        #(low);
      end
    end
  end

  // sequencer stream
  always @(negedge core_clk) begin
    if (seq_q_data.size() > 0) begin
      seq_valid = 1'b1;
      seq_data = seq_q_data[0];
      seq_last = seq_q_last[0];
    end else begin
      seq_valid = 1'b0;
      seq_data = '0;
      seq_last = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (seq_valid === 1'b1 && seq_ready === 1'b1 && core_rst_n === 1'b1 && seq_q_data.size() > 0) begin
      seq_accept_edge[seq_q_number[0]] = cycle_now();
      void'(seq_q_data.pop_front());
      void'(seq_q_last.pop_front());
      void'(seq_q_number.pop_front());
    end
  end

  // decoder stream and outcome bus
  always @(posedge core_clk)
    monitor(cycle_now());

  initial begin
    string text;
    string test;
    int late_wanted;
    real drift;
    core_clk = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    seq_valid = 1'b0;
    seq_data = '0;
    seq_last = 1'b0;
    dec_ready = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      adc_clk[l] = 1'b0;
      adc_rst_n[l] = 1'b0;
      adc_slip[l] = 0.0;
      wander_left[l] = 0;
      wander_step[l] = 0.0;
      adc_count[l] = 0;
      reference[l] = '0;
      pending[l] = 0;
      base[l] = 0;
      late_bit[l] = 0;
    end
    for (int c = 0; c < CYCLES_MAX; c++)
      port_kind[c] = 8'h00;
    for (int k = 0; k < KINDS; k++)
      for (int o = 0; o < OFFSETS; o++) begin
        combo_worst[k][o] = 0.0;
        combo_delay[k][o] = 0;
        combo_on_port[k][o] = 0;
        combo_runs[k][o] = 0;
      end

    if ($value$plusargs("period_ns=%s", text))
      period = text.atoreal();
    if ($value$plusargs("limit_ns=%s", text))
      limit_ns = text.atoreal();
    if (!$value$plusargs("test=%s", test))
      test = "readback";
    if (!$value$plusargs("late=%d", late_wanted))
      late_wanted = 0;
    drift = (SCORES_DRIFT - late_wanted) * period;
    if ($value$plusargs("drift_ns=%s", text))
      drift = text.atoreal();
    if ($value$plusargs("seed=%d", random_state) && random_state == 0)
      random_state = 32'd1;
    load_files();
    for (int l = 0; l < LANES; l++) begin
      wander_step[l] = 2.0 * WANDER_STEP * period;
      adc_phase[l] = PHASE_NS[0] * period;
      src_start[l] = scenario_start;
      src_len[l] = scenario_pairs;
      src_origin[l] = 0;
      adc_data[l] = stream_word(l, 0);
    end
    clocks_go = 1'b1;

    fork
      begin
        #(WATCHDOG_CYCLES * period);
        fail($sformatf("watchdog: the run did not finish in %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    power_up();
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < LENGTH; a++)
        queue_kernel_write(l, a, kernel_file[256 * l + a]);
    settle_queue();

    if (test == "scores_hold") begin
      scores_case(late_wanted, drift);
    end else if (test == "readback") begin
      for (int p = 0; p < PHASES; p++)
        for (int late = 1; late >= 0; late--)
          converter_case(PHASE_NS[p] * period, late);

      wait_cycles(20);
      check_alignment();
      report();
    end else
      fail($sformatf("unknown test %s", test));
    $display("limit %0.3f ns, %0.1f ns simulated", limit_ns, $realtime);
    finish_run();
  end

endmodule
