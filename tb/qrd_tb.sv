`timescale 1ns/1ps

// Self-checking top-level testbench of qrd_top, one run per +test=NAME
module qrd_tb;
  import qrd_pkg::*;

  localparam int WORDS_MAX = 65536;
  localparam int STREAM_PAIRS = 8192;
  localparam int SCENARIO_COUNT = 6;
  localparam int SCN_WORKLOAD = 0;
  localparam int SCN_SHORT = 1;
  localparam int SCN_LONG = 2;
  localparam int SCN_CLOSE = 3;
  localparam int SCN_FAR = 4;
  localparam int SCN_WIDE = 5;
  localparam int READOUTS_MAX = 64;
  localparam int ROUNDS_MAX = 2048;
  localparam int SPANS_MAX = 64;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int CLASS_UNSURE = -1;
  localparam int CLASS_MARKED = 0;
  localparam int CLASS_EXACT = 1;
  localparam int STATE_OPEN = 0;
  localparam int STATE_SENT = 1;
  localparam int STATE_DROPPED = 2;
  localparam int STATE_LOST = 3;
  localparam logic [31:0] ID_VALUE = {24'h51_5244, 8'(TONES)};
  localparam int EVENT_SLOTS = 8;
  localparam int SCORE_SLOTS = 2;
  localparam int PULSE_BETWEEN = 0;
  localparam int PULSE_ON_CONVERTER = 1;
  localparam int PULSE_ON_CORE = 2;
  localparam logic [7:0] EDGE_KERNEL_WORD = 8'ha5;

  // A read accepted at edge S is in the receiver after S and checked after S + 1, so it takes the readback
  // place or is rejected at S + 2, the edge at which a trigger with delay 0 loads ctl_arm. The readback_edge
  // run checks this count with ROUND reads before it relies on it.
  localparam int FORM_LATENCY = 2;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  logic adc_clk [LANES];
  logic adc_rst_n0;
  logic adc_rst_n1;
  logic adc_rst_n2;
  logic adc_rst_n3;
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
    .adc_rst_n0(adc_rst_n0),
    .adc_rst_n1(adc_rst_n1),
    .adc_rst_n2(adc_rst_n2),
    .adc_rst_n3(adc_rst_n3),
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

  // ---------------------------------------------------------------------------------------------
  // run control

  string test_name = "";
  bit test_go = 1'b0;
  bit finished = 1'b0;
  bit ready_seen = 1'b0;
  bit rise_watch = 1'b0;
  int release_edge = 0;
  int seq_rise = -1;
  int dec_rise = -1;
  int rises_seen = 0;
  int rise_low = 99;
  int rise_high = -1;
  bit clocks_go = 1'b0;

  // Procedures set these levels, and the processes below drive the ports from them, because Verilator
  // does not re-evaluate the design's logic after a write from class code.
  logic core_reset_level = 1'b0;
  logic [LANES-1:0] adc_reset_level = '0;
  real period = 1.0;
  int errors = 0;

  // ---------------------------------------------------------------------------------------------
  // clocks

  real adc_phase [LANES];
  real adc_slip [LANES];

  int cycle_count;

  // ---------------------------------------------------------------------------------------------
  // test data

  logic [23:0] stream_mem [LANES * STREAM_PAIRS];
  logic [127:0] kernel_file [LANES * 256];
  logic [127:0] close_file [LANES * 16];
  logic [31:0] config_file [SCENARIO_COUNT * LANES * TONES * 5];
  logic [67:0] expect_file [1024];
  logic [31:0] final_file [SCENARIO_COUNT * LANES * TONES * 6];
  logic [31:0] scenario_file [SCENARIO_COUNT * 5];

  // ---------------------------------------------------------------------------------------------
  // converter buses

  // sample pair j of lane l comes from stream pair src_start + ((j - src_origin) mod src_len)
  int src_start [LANES];
  int src_len [LANES];
  int src_origin [LANES];

  int adc_count [LANES];
  real adc_t [LANES][WORDS_MAX];
  logic [47:0] adc_log [LANES][WORDS_MAX];

  // last word before a converter clock stop
  int clock_stop_word [LANES];

  // ---------------------------------------------------------------------------------------------
  // sample timing per lane
  //
  // Edges of the sample register are sorted into spans where the pair is known (pair = edge - base),
  // spans where no valid pair can be present, and the rest, where the synchronizer depth decides. A reset
  // too short to leave a certain lack gives a spanned lack instead: some edge in it has no valid pair, but
  // which one is open, so only a window that covers the whole span is certainly marked.

  int valid_from [LANES][SPANS_MAX];
  int valid_to [LANES][SPANS_MAX];
  int valid_base [LANES][SPANS_MAX];
  int valid_count [LANES];
  int lack_from [LANES][SPANS_MAX];
  int lack_to [LANES][SPANS_MAX];
  bit lack_spanned [LANES][SPANS_MAX];
  int lack_count [LANES];
  int hold_edge [LANES];
  int hold [LANES];
  real release_time [LANES];
  bit aligned [LANES];
  int late_bit [LANES];
  bit lane_marked_seen [LANES];
  bit fill_error_possible [LANES];
  bit fill_error_expected [LANES];

  // ---------------------------------------------------------------------------------------------
  // register and memory mirrors

  logic [127:0] kernel_mirror [LANES][256];
  logic signed [31:0] centroid [LANES][TONES][4];
  logic [5:0] score_shift [LANES][TONES];
  logic [4:0] track_shift [LANES][TONES];
  logic signed [31:0] acc_mirror [LANES][TONES][2];
  bit acc_known [LANES];
  logic [63:0] history_mirror [LANES][256];
  bit history_known [LANES][256];
  logic [3:0] delay_mirror [LANES];
  logic [7:0] sticky;
  int trigger_rejects;
  int score_drops;
  int event_drops;
  int readback_rejects;

  // ---------------------------------------------------------------------------------------------
  // lane datapath model

  logic signed [31:0] work_i [TONES];
  logic signed [31:0] work_q [TONES];
  logic signed [15:0] work_score [TONES];
  logic work_outcome [TONES];

  // ---------------------------------------------------------------------------------------------
  // sequencer stream driver

  logic [63:0] seq_q_data [$];
  logic seq_q_last [$];
  int seq_q_number [$];
  int seq_pushed;
  int seq_resolved;
  int seq_accept_edge [int];

  // ---------------------------------------------------------------------------------------------
  // decoder stream monitor

  typedef struct packed {
    logic [4:0][63:0] beat;
    logic [3:0] count;
  } packet_t;

  packet_t rx_readback [$];
  packet_t rx_errors [$];
  int rx_readback_count;
  int rx_error_count;
  int reset_epoch;
  int dec_mode;
  int dec_pattern;
  int ready_from;
  int ready_steady;
  bit beat_shown;
  int beat_launch;
  logic [63:0] shown_data;
  logic shown_last;
  int term_expect;
  logic [63:0] cur_beat [8];
  int cur_launch [8];
  int cur_count;
  int cur_expected;
  int cut_beats;
  int quiet_cycles;
  int low_starts [$];
  int packets_seen;
  int windows_exact;
  int windows_marked;
  int events_checked;
  int marked_events;
  int scores_checked;
  logic [7:0] kind_log [$];
  int readback_done_log [$];

  // rounds, by serial number
  int rounds_formed;
  int round_edge [ROUNDS_MAX];
  logic [OUTCOME_BITS-1:0] round_outcome [ROUNDS_MAX];
  int round_readout [ROUNDS_MAX];
  logic [7:0] round_index [ROUNDS_MAX];
  int event_state [ROUNDS_MAX];
  int event_done [ROUNDS_MAX];
  int event_launch2 [ROUNDS_MAX];
  logic [63:0] event_head [ROUNDS_MAX];
  logic [63:0] event_body [ROUNDS_MAX];
  logic [63:0] score_head [ROUNDS_MAX];
  bit score_head_checked [ROUNDS_MAX];
  int score_state [ROUNDS_MAX];
  int score_done [ROUNDS_MAX];
  logic [63:0] score_rx [ROUNDS_MAX][LANES];
  int expect_class [ROUNDS_MAX][LANES];
  logic [63:0] expect_scores [ROUNDS_MAX][LANES];
  int event_next;
  int score_next;
  int judged;
  int last_outcome_edge;

  // event former model
  logic [TONES-1:0] reference [LANES];
  int pending [LANES];
  int round_model;

  // readouts
  int rd_total;
  bit rd_active;
  int rd_cur;
  int rd_T [READOUTS_MAX];
  int rd_mask [READOUTS_MAX];
  int rd_len [READOUTS_MAX];
  int rd_count [READOUTS_MAX];
  int rd_delay [READOUTS_MAX][LANES];
  int rd_first [READOUTS_MAX];
  int rd_round0 [READOUTS_MAX];
  int rd_rounds [READOUTS_MAX];
  int rd_scn [READOUTS_MAX];
  bit rd_aborted [READOUTS_MAX];
  bit rd_checked [READOUTS_MAX];

  // figures
  bit measure;
  real latency_max;
  real rate_min;
  bit require_unsaturated;

  // ---------------------------------------------------------------------------------------------
  // requests

  int last_accept;
  logic [63:0] lead_beats [$];
  logic lead_last [$];
  int edge_history [LANES];

  // ---------------------------------------------------------------------------------------------
  // readout checks

  localparam int WINDOWS_TRACE = 300;
  int trace_lane;
  int trace_tone;
  logic signed [31:0] trace_state [WINDOWS_TRACE][4];
  logic [31:0] centroid_read [4];

  // ---------------------------------------------------------------------------------------------
  // bench procedures, compiled once as class methods rather than inlined at every call

  class bench;

    static function void fail(string message);
      errors++;
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
      if (errors >= 30)
        finish_run();
    endfunction

    static function void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    static function real edge_time(int n);
      return period * (0.5 + n);
    endfunction

    // first core edge strictly later than t
    static function int edge_after(real t);
      int n;
      n = int'($floor(t / period - 0.5)) + 1;
      return n < 0 ? 0 : n;
    endfunction

    // index of the latest rising edge, this one included
    static function int cycle_now();
      return int'($floor($realtime / period - 0.5 + 1.0e-6));
    endfunction

    static task wait_cycles(int n);
      int target;
      target = cycle_count + n;
      wait (cycle_count >= target);
    endtask

    static function void check_plan(int n);
      if (cycle_now() > n || (cycle_now() == n && $realtime > edge_time(n) + 0.25 * period))
        fail($sformatf("bench planned edge %0d but it is already edge %0d", n, cycle_now()));
    endfunction

    // wait for rising edge n; a beat queued then is taken at edge n + 1
    static task wait_edge(int n);
      check_plan(n);
      wait (cycle_count >= n);
    endtask

    // move to a point between edges: the next edge plus a fraction of a period
    static task at_offset(real fraction);
      @(posedge core_clk);
      #(fraction * period);
    endtask

    static function int scn_len(int scn);
      return int'(scenario_file[5 * scn]);
    endfunction

    static function int scn_count(int scn);
      return int'(scenario_file[5 * scn + 1]);
    endfunction

    static function int scn_start(int scn);
      return int'(scenario_file[5 * scn + 2]);
    endfunction

    static function int scn_pairs(int scn);
      return int'(scenario_file[5 * scn + 3]);
    endfunction

    static function int scn_expect(int scn);
      return int'(scenario_file[5 * scn + 4]);
    endfunction

    static task load_files();
      $readmemh("tests/cases/scenarios.hex", scenario_file);
      $readmemh("tests/cases/config.hex", config_file);
      $readmemh("tests/cases/expect_windows.hex", expect_file);
      $readmemh("tests/cases/expect_final.hex", final_file);
      $readmemh("tests/cases/samples_lane0.hex", stream_mem, 0 * STREAM_PAIRS);
      $readmemh("tests/cases/samples_lane1.hex", stream_mem, 1 * STREAM_PAIRS);
      $readmemh("tests/cases/samples_lane2.hex", stream_mem, 2 * STREAM_PAIRS);
      $readmemh("tests/cases/samples_lane3.hex", stream_mem, 3 * STREAM_PAIRS);
      $readmemh("tests/cases/kernel_lane0.hex", kernel_file, 0);
      $readmemh("tests/cases/kernel_lane1.hex", kernel_file, 256);
      $readmemh("tests/cases/kernel_lane2.hex", kernel_file, 512);
      $readmemh("tests/cases/kernel_lane3.hex", kernel_file, 768);
      $readmemh("tests/cases/kernel_close.hex", close_file);
      // A missing file only draws a warning, so check that the data arrived.
      if (scn_len(SCN_WORKLOAD) != 32 || scn_len(SCN_SHORT) != 16 || scn_len(SCN_LONG) != 256 ||
          scn_len(SCN_CLOSE) != 16 || scn_len(SCN_FAR) != 16 || scn_len(SCN_WIDE) != 16 || kernel_file[768] === '0 ||
          close_file[48] === '0 || stream_mem[3 * STREAM_PAIRS] === '0 || final_file[0] === '0) begin
        fail({"data files in tests/cases are missing or stale ",
              "(run from the project root, or rerun model/gen_vectors.py)"});
        finish_run();
      end
    endtask

    static function int modulo(int value, int base);
      int r;
      r = value % base;
      return r < 0 ? r + base : r;
    endfunction

    static function logic [23:0] stream_pair(int lane, int pair);
      return stream_mem[lane * STREAM_PAIRS + src_start[lane] + modulo(pair - src_origin[lane], src_len[lane])];
    endfunction

    static function logic [47:0] stream_word(int lane, int word);
      return {stream_pair(lane, 2 * word + 1), stream_pair(lane, 2 * word)};
    endfunction

    static function logic [47:0] next_word(int lane);
      int k;
      k = adc_count[lane];
      if (k >= WORDS_MAX) begin
        fail("converter word log is full, the run is too long");
        k = WORDS_MAX - 1;
      end
      adc_log[lane][k] = stream_word(lane, k);
      return adc_log[lane][k];
    endfunction

    // core edge after which a word is first due in the capture path (c_k)
    static function int capture_edge(int lane, int word);
      return edge_after(adc_t[lane][word] + 2.0 * period);
    endfunction

    static function void lane_hold(int lane, real t);
      if (hold[lane] == 0) begin
        if (aligned[lane])
          valid_to[lane][valid_count[lane] - 1] = edge_after(t) - 2;
        aligned[lane] = 1'b0;
        hold_edge[lane] = edge_after(t);
        if (lack_count[lane] < SPANS_MAX) begin
          lack_from[lane][lack_count[lane]] = edge_after(t) + 8;
          lack_to[lane][lack_count[lane]] = NEVER;
          lack_spanned[lane][lack_count[lane]] = 1'b0;
          lack_count[lane]++;
        end
        fill_error_possible[lane] = 1'b1;
      end
      hold[lane]++;
    endfunction

    static function void lane_release(int lane, real t);
      hold[lane]--;
      if (hold[lane] == 0) begin
        // the first word written after a reset carries the mark bit, so no pair before its own is usable
        lack_to[lane][lack_count[lane] - 1] = edge_after(t + 2.0 * period) + 5;
        release_time[lane] = t;

        // A pulse that no core edge falls in leaves no certain lack by the rule above. It still restarts the
        // read side, so a pair is missing somewhere between the last known edge before the pulse and the first
        // known edge after it, and the span closes when the next alignment gives that edge.
        if (lack_to[lane][lack_count[lane] - 1] < lack_from[lane][lack_count[lane] - 1]) begin
          lack_from[lane][lack_count[lane] - 1] = hold_edge[lane] - 1;
          lack_to[lane][lack_count[lane] - 1] = NEVER;
          lack_spanned[lane][lack_count[lane] - 1] = 1'b1;
        end
      end
    endfunction

    // 1 known pairs (base set), 0 certainly lacking a pair, -1 undecided
    static function int window_class(int lane, int first, int length, output int base);
      int last;
      last = first + length - 1;
      base = 0;
      for (int i = 0; i < lack_count[lane]; i++)
        if (lack_spanned[lane][i]) begin
          if (lack_to[lane][i] != NEVER && lack_from[lane][i] >= first && lack_to[lane][i] <= last)
            return CLASS_MARKED;
        end else if (lack_from[lane][i] <= lack_to[lane][i] && lack_from[lane][i] <= last &&
                     lack_to[lane][i] >= first)
          return CLASS_MARKED;
      for (int i = 0; i < valid_count[lane]; i++)
        if (valid_from[lane][i] <= first && valid_to[lane][i] >= last) begin
          base = valid_base[lane][i];
          return CLASS_EXACT;
        end
      return CLASS_UNSURE;
    endfunction

    static function int current_base(int lane);
      return valid_base[lane][valid_count[lane] - 1];
    endfunction

    static function logic [23:0] pair_at(int lane, int pair);
      logic [47:0] word;
      word = adc_log[lane][pair >>> 1];
      return pair[0] ? word[47:24] : word[23:0];
    endfunction

    static function void reset_mirrors();
      for (int l = 0; l < LANES; l++) begin
        for (int t = 0; t < TONES; t++) begin
          for (int i = 0; i < 4; i++)
            centroid[l][t][i] = 0;
          score_shift[l][t] = 0;
          track_shift[l][t] = 0;
          acc_mirror[l][t][0] = 0;
          acc_mirror[l][t][1] = 0;
        end
        acc_known[l] = 1'b1;
        delay_mirror[l] = 0;
        lane_marked_seen[l] = 1'b0;
        fill_error_possible[l] = 1'b0;
        fill_error_expected[l] = 1'b0;
      end
      sticky = 0;
      trigger_rejects = 0;
      score_drops = 0;
      event_drops = 0;
      readback_rejects = 0;
    endfunction

    static function int bump(int count);
      return count < 16'hffff ? count + 1 : count;
    endfunction

    static function void mirror_reg_write(int unit, int address, logic [31:0] value);
      int tone;
      int field;
      if (unit == 4) begin
        case (address)
          8'h01: sticky = sticky & ~value[7:0];
          8'h04: trigger_rejects = 0;
          8'h05: score_drops = 0;
          8'h06: event_drops = 0;
          8'h07: readback_rejects = 0;
          8'h10, 8'h11, 8'h12, 8'h13: delay_mirror[address - 8'h10] = value[3:0];
          default: ;
        endcase
        return;
      end
      if (address == 0) begin
        if (value[3])
          lane_marked_seen[unit] = 1'b0;
        if (value[2]) begin
          fill_error_possible[unit] = 1'b0;
          fill_error_expected[unit] = 1'b0;
        end
        return;
      end
      if (address < 8'h10 || address >= 8'h10 + 8 * TONES)
        return;
      tone = (address - 8'h10) / 8;
      field = (address - 8'h10) % 8;
      if (field < 4)
        centroid[unit][tone][field] = value;
      else if (field == 4) begin
        score_shift[unit][tone] = value[5:0];
        track_shift[unit][tone] = value[12:8];
      end
    endfunction

    static function void integrate(int lane, int first_pair, int length);
      logic [23:0] pair;
      logic [127:0] word;
      logic signed [11:0] s0;
      logic signed [11:0] s1;
      logic signed [7:0] wi0;
      logic signed [7:0] wq0;
      logic signed [7:0] wi1;
      logic signed [7:0] wq1;
      for (int t = 0; t < TONES; t++) begin
        work_i[t] = 0;
        work_q[t] = 0;
      end
      for (int a = 0; a < length; a++) begin
        pair = pair_at(lane, first_pair + a);
        s0 = pair[11:0];
        s1 = pair[23:12];
        word = kernel_mirror[lane][a];
        for (int t = 0; t < TONES; t++) begin
          wi0 = word[32 * t +: 8];
          wq0 = word[32 * t + 8 +: 8];
          wi1 = word[32 * t + 16 +: 8];
          wq1 = word[32 * t + 24 +: 8];
          work_i[t] = work_i[t] + s0 * wi0 + s1 * wi1;
          work_q[t] = work_q[t] + s0 * wq0 + s1 * wq1;
        end
      end
    endfunction

    static function void classify(int lane, int tone);
      logic signed [32:0] c0i;
      logic signed [32:0] c0q;
      logic signed [32:0] c1i;
      logic signed [32:0] c1q;
      logic signed [32:0] mid_i;
      logic signed [32:0] mid_q;
      logic signed [32:0] diff_i;
      logic signed [32:0] diff_q;
      logic signed [32:0] err_i;
      logic signed [32:0] err_q;
      logic signed [66:0] product;
      logic signed [66:0] shifted;
      c0i = centroid[lane][tone][0];
      c0q = centroid[lane][tone][1];
      c1i = centroid[lane][tone][2];
      c1q = centroid[lane][tone][3];
      mid_i = (c0i + c1i) >>> 1;
      mid_q = (c0q + c1q) >>> 1;
      diff_i = c1i - c0i;
      diff_q = c1q - c0q;
      err_i = 33'(work_i[tone]) - mid_i;
      err_q = 33'(work_q[tone]) - mid_q;
      product = 67'(err_i) * 67'(diff_i) + 67'(err_q) * 67'(diff_q);
      shifted = product >>> score_shift[lane][tone];
      if (shifted > 67'sd32767)
        work_score[tone] = 16'sh7fff;
      else if (shifted < -67'sd32768)
        work_score[tone] = 16'sh8000;
      else
        work_score[tone] = shifted[15:0];
      work_outcome[tone] = !product[66];
    endfunction

    static function void track(int lane, int tone);
      logic signed [32:0] delta;
      logic signed [32:0] moved;
      int k;
      int index;
      k = track_shift[lane][tone];
      if (k == 0)
        return;
      index = work_outcome[tone] ? 2 : 0;
      for (int n = 0; n < 2; n++) begin
        delta = 33'(n == 0 ? work_i[tone] : work_q[tone]) - 33'(centroid[lane][tone][index + n]);
        moved = 33'(centroid[lane][tone][index + n]) + (delta >>> k);
        centroid[lane][tone][index + n] = moved[31:0];
      end
    endfunction

    static function int push_beat(logic [63:0] data, logic last);
      seq_q_data.push_back(data);
      seq_q_last.push_back(last);
      seq_q_number.push_back(seq_pushed);
      seq_pushed++;
      return seq_pushed - 1;
    endfunction

    static function void clear_seq_queue();
      seq_q_data.delete();
      seq_q_last.delete();
      seq_q_number.delete();
      seq_resolved = seq_pushed;
    endfunction

    static function int taken_edge(int number);
      if (!seq_accept_edge.exists(number)) begin
        fail($sformatf("sequencer beat %0d was never accepted (seq_ready stuck low?)", number));
        return -1;
      end
      return seq_accept_edge[number];
    endfunction

    static task wait_taken(int number, output int accepted);
      int deadline;
      deadline = cycle_count + 4000;
      wait (seq_resolved > number || cycle_count >= deadline);
      accepted = taken_edge(number);
    endtask

    // sequencer beats
    static function logic [63:0] beat_reg_write(int unit, int address, logic [31:0] value);
      return {OP_REG_WRITE, 5'd0, 3'(unit), 8'(address), 8'd0, value};
    endfunction

    static function logic [63:0] beat_reg_read(int unit, int address);
      return {OP_REG_READ, 5'd0, 3'(unit), 8'(address), 40'd0};
    endfunction

    static function logic [63:0] beat_kernel_head(int lane, int address);
      return {OP_KERNEL_WRITE, 6'd0, 2'(lane), 40'd0, 8'(address)};
    endfunction

    static function logic [63:0] beat_kernel_read(int lane, int address);
      return {OP_KERNEL_READ, 6'd0, 2'(lane), 40'd0, 8'(address)};
    endfunction

    static function logic [63:0] beat_history_read(int lane, int index);
      return {OP_HISTORY_READ, 6'd0, 2'(lane), 40'd0, 8'(index)};
    endfunction

    static function logic [63:0] beat_trigger(int mask, int length, int count);
      return {OP_TRIGGER, 24'd0, 16'(count - 1), 8'(length - 1), 4'd0, 4'(mask)};
    endfunction

    static function logic [63:0] beat_nop();
      return {OP_NOP, 56'd0};
    endfunction

    static function int popcount4(logic [3:0] value);
      return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
    endfunction

    static function int packet_length(logic [63:0] head);
      case (head[63:56])
        PKT_EVENT: return 2;
        PKT_SCORES: return 1 + popcount4(head[3:0]);
        PKT_READBACK: return head[55:48] == OP_KERNEL_READ ? 3 : 2;
        PKT_ERROR: return 1;
        default: return 0;
      endcase
    endfunction

    // The round index repeats every 256 rounds, so a packet belongs to the earliest open round with its
    // index that its queue could have taken; the rounds before it were dropped.
    static function int find_round(int first, logic [7:0] index, int limit_edge, bit scores);
      int fallback;
      fallback = -1;
      for (int r = first; r < rounds_formed; r++)
        if (round_index[r] == index && round_edge[r] <= limit_edge) begin
          if (!scores && events_held(r) < EVENT_SLOTS)
            return r;
          if (scores && scores_held(r) < SCORE_SLOTS)
            return r;
          fallback = r;
        end
      return fallback;
    endfunction

    // Packets of earlier rounds that still hold a place when round serial is formed at edge F. A packet
    // whose last beat leaves at F frees its place only at the edge after F.
    static function int events_held(int serial);
      int held;
      held = 0;
      for (int r = serial - 1; r >= 0 && r >= serial - 400; r--)
        if (event_state[r] == STATE_SENT && event_done[r] >= round_edge[serial])
          held++;
      return held;
    endfunction

    static function int scores_held(int serial);
      int held;
      held = 0;
      for (int r = serial - 1; r >= 0 && r >= serial - 400; r--)
        if (score_state[r] == STATE_SENT && score_done[r] >= round_edge[serial])
          held++;
      return held;
    endfunction

    // A dropped packet must have met a full queue, and a queued one must have found room.
    static function void event_drop(int serial);
      if (events_held(serial) < EVENT_SLOTS)
        fail($sformatf("event of round %0d (index %0d) was dropped while the event queue held only %0d packets",
                       serial, round_index[serial], events_held(serial)));
      event_state[serial] = STATE_DROPPED;
      event_drops = bump(event_drops);
      sticky[5] = 1'b1;
    endfunction

    static function void score_drop(int serial);
      if (scores_held(serial) < SCORE_SLOTS)
        fail($sformatf("scores of round %0d (index %0d) were dropped while the score queue held %0d packets",
                       serial, round_index[serial], scores_held(serial)));
      score_state[serial] = STATE_DROPPED;
      score_drops = bump(score_drops);
      sticky[4] = 1'b1;
    endfunction

    static function void check_priority(int serial, int launch);
      foreach (low_starts[i])
        if (low_starts[i] >= round_edge[serial] + 2 && low_starts[i] < launch)
          fail($sformatf("a lower-priority packet started at edge %0d while the event of round %0d (formed at %0d) %s",
                         low_starts[i], serial, round_edge[serial], "waited"));
    endfunction

    static function logic [3:0] marked_lanes(int serial);
      logic [3:0] marked;
      marked = 0;
      for (int l = 0; l < LANES; l++)
        marked[l] = rd_mask[round_readout[serial]][l] && expect_class[serial][l] == CLASS_MARKED;
      return marked;
    endfunction

    static function void check_score_head(int serial);
      logic [63:0] want;
      if (score_head_checked[serial])
        return;
      score_head_checked[serial] = 1'b1;
      want = {PKT_SCORES, round_index[serial], 40'd0, marked_lanes(serial), 4'(rd_mask[round_readout[serial]])};
      if (score_head[serial] !== want)
        fail($sformatf("SCORES header of round %0d: got %h, expected %h (mask and marked lanes)", serial,
                       score_head[serial], want));
    endfunction

    // Events are judged in round order once the marks of every lane's window are known, because a marked
    // lane has no event bits and keeps its reference.
    static function void judge_rounds();
      int serial;
      int mask;
      logic [3:0] marked;
      logic [OUTCOME_BITS-1:0] outcome_word;
      logic [OUTCOME_BITS-1:0] event_word;
      logic [31:0] counts;
      logic [63:0] want_head;
      logic [63:0] want_body;
      while (judged < rounds_formed) begin
        serial = judged;
        if (!rd_checked[round_readout[serial]] || event_state[serial] == STATE_OPEN)
          return;
        mask = rd_mask[round_readout[serial]];
        marked = marked_lanes(serial);
        if (event_state[serial] == STATE_SENT) begin
          outcome_word = round_outcome[serial];
          event_word = 0;
          counts = 0;
          for (int l = 0; l < LANES; l++)
            if (mask[l] && !marked[l]) begin
              event_word[TONES * l +: TONES] = outcome_word[TONES * l +: TONES] ^ reference[l];
              counts[8 * l +: 8] = 8'(pending[l] + 1);
            end
          want_head = {PKT_EVENT, round_index[serial], counts, 8'd0, marked, 4'(mask)};
          want_body = 0;
          want_body[16 +: OUTCOME_BITS] = outcome_word;
          want_body[0 +: OUTCOME_BITS] = event_word;
          if (event_head[serial] !== want_head || event_body[serial] !== want_body)
            fail($sformatf("EVENT of round %0d: got %h %h, expected %h %h (references, counts, marked lanes)",
                           serial, event_head[serial], event_body[serial], want_head, want_body));
          events_checked++;
          if (marked != 0)
            marked_events++;
          for (int l = 0; l < LANES; l++)
            if (mask[l] && !marked[l]) begin
              reference[l] = outcome_word[TONES * l +: TONES];
              pending[l] = 0;
            end else if (mask[l])
              pending[l] = pending[l] < 254 ? pending[l] + 1 : 254;
        end else if (event_state[serial] == STATE_DROPPED) begin
          for (int l = 0; l < LANES; l++)
            if (mask[l])
              pending[l] = pending[l] < 254 ? pending[l] + 1 : 254;
        end
        if (score_state[serial] == STATE_SENT)
          check_score_head(serial);
        judged++;
      end
    endfunction

    static function void event_arrived(logic [63:0] head, logic [63:0] body, int launch1, int launch2, int done);
      int serial;
      serial = find_round(event_next, head[55:48], launch1, 1'b0);
      if (serial < 0) begin
        fail($sformatf("EVENT for round index %0d matches no formed round: %h %h", head[55:48], head, body));
        return;
      end
      for (int r = event_next; r < serial; r++)
        event_drop(r);
      if (events_held(serial) >= EVENT_SLOTS)
        fail($sformatf("event of round %0d was queued although the event queue was full", serial));
      check_priority(serial, launch1);
      event_state[serial] = STATE_SENT;
      event_done[serial] = done;
      event_launch2[serial] = launch2;
      event_head[serial] = head;
      event_body[serial] = body;
      event_next = serial + 1;
      judge_rounds();
    endfunction

    static function void compare_scores(int serial, int lane);
      if (expect_class[serial][lane] == CLASS_EXACT && score_rx[serial][lane] !== expect_scores[serial][lane])
        fail($sformatf("SCORES of round %0d lane %0d: got %h, expected %h", serial, lane,
                       score_rx[serial][lane], expect_scores[serial][lane]));
    endfunction

    static function void scores_arrived(int count, int done);
      int serial;
      int mask;
      int beat;
      serial = find_round(score_next, cur_beat[0][55:48], cur_launch[0], 1'b1);
      if (serial < 0) begin
        fail($sformatf("SCORES for round index %0d matches no formed round", cur_beat[0][55:48]));
        return;
      end
      for (int r = score_next; r < serial; r++)
        score_drop(r);
      mask = rd_mask[round_readout[serial]];
      if (scores_held(serial) >= SCORE_SLOTS)
        fail($sformatf("scores of round %0d were queued although the score queue was full", serial));
      score_head[serial] = cur_beat[0];
      score_head_checked[serial] = 1'b0;
      beat = 1;
      for (int l = 0; l < LANES; l++)
        if (mask[l] && beat < count) begin
          score_rx[serial][l] = cur_beat[beat];
          beat++;
          if (expect_class[serial][l] != CLASS_UNSURE)
            compare_scores(serial, l);
        end
      score_state[serial] = STATE_SENT;
      score_done[serial] = done;
      scores_checked++;
      score_next = serial + 1;
      if (rd_checked[round_readout[serial]])
        check_score_head(serial);
      judge_rounds();
    endfunction

    static function void packet_done(int done);
      packet_t p;
      p = '0;
      for (int i = 0; i < cur_count && i < 5; i++)
        p.beat[i] = cur_beat[i];
      p.count = 4'(cur_count);
      packets_seen++;
      kind_log.push_back(cur_beat[0][63:56]);
      case (cur_beat[0][63:56])
        PKT_EVENT: event_arrived(cur_beat[0], cur_beat[1], cur_launch[0], cur_launch[1], done);
        PKT_SCORES: scores_arrived(cur_count, done);
        PKT_READBACK: begin
          readback_done_log.push_back(done);
          rx_readback.push_back(p);
          rx_readback_count = rx_readback.size();
        end
        PKT_ERROR: begin
          if ((cur_beat[0] & ~64'h00ff_0007_0000_00ff) !== {PKT_ERROR, 56'd0})
            fail($sformatf("ERROR packet has bits outside its fields: %h", cur_beat[0]));
          rx_errors.push_back(p);
          rx_error_count = rx_errors.size();
        end
        default: ;
      endcase
    endfunction

    static function void take_beat(logic [63:0] data, logic last, int launch, int at);
      if (term_expect == 2) begin
        if (data !== {PKT_TERMINATOR, 56'd0} || last !== 1'b1)
          fail($sformatf("first decoder beat after core reset is %h (last %b), not a TERMINATOR", data, last));
        term_expect = 1;
        return;
      end
      if (term_expect == 1) begin
        if (data !== {PKT_MARKER, 56'd0} || last !== 1'b1)
          fail($sformatf("second decoder beat after core reset is %h (last %b), not a MARKER", data, last));
        term_expect = 0;
        return;
      end
      if (cur_count == 0) begin
        cur_expected = packet_length(data);
        if (cur_expected == 0) begin
          fail($sformatf("decoder packet of unknown or misplaced type: %h", data));
          cur_expected = 1;
        end
        if (data[63:56] != PKT_EVENT) begin
          low_starts.push_back(launch);
          if (low_starts.size() > 16)
            void'(low_starts.pop_front());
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
          packet_done(at);
        cur_count = 0;
      end else if (cur_count >= cur_expected)
        fail($sformatf("decoder packet %h lacks dec_last on beat %0d", cur_beat[0], cur_count));
    endfunction

    static function void monitor_decoder(int at);
      if (core_rst_n !== 1'b1) begin
        if (dec_valid !== 1'b0)
          fail("dec_valid is high while core_rst_n is low");
        beat_shown = 1'b0;
        return;
      end
      if (dec_valid === 1'b1) begin
        quiet_cycles = 0;
        if (!beat_shown) begin
          beat_shown = 1'b1;
          beat_launch = at - 1;
          shown_data = dec_data;
          shown_last = dec_last;
        end else if (dec_data !== shown_data || dec_last !== shown_last)
          fail($sformatf("dec_data or dec_last changed before the beat was taken: %h -> %h", shown_data, dec_data));
        if (dec_ready === 1'b1) begin
          beat_shown = 1'b0;
          take_beat(dec_data, dec_last, beat_launch, at);
        end
      end else begin
        quiet_cycles++;
        if (beat_shown)
          fail("dec_valid fell before its beat was taken");
        beat_shown = 1'b0;
      end
    endfunction

    static function void monitor_outcome(int at);
      int serial;
      int mask;
      if (core_rst_n !== 1'b1) begin
        if (outcome_valid !== 1'b0)
          fail("outcome_valid is high while core_rst_n is low");
        return;
      end
      if (outcome_valid !== 1'b1)
        return;
      if (last_outcome_edge == at - 2)
        fail("outcome_valid was high for two cycles in a row");
      last_outcome_edge = at - 1;
      if (!rd_active) begin
        fail($sformatf("outcome_valid with no readout running (outcome %h)", outcome_data));
        return;
      end
      if (rounds_formed >= ROUNDS_MAX) begin
        fail("round table is full");
        return;
      end
      serial = rounds_formed;
      rounds_formed++;
      mask = rd_mask[rd_cur];
      round_edge[serial] = at - 1;
      round_outcome[serial] = outcome_data;
      round_readout[serial] = rd_cur;
      round_index[serial] = 8'(round_model);
      event_state[serial] = STATE_OPEN;
      score_state[serial] = STATE_OPEN;
      for (int l = 0; l < LANES; l++) begin
        expect_class[serial][l] = CLASS_UNSURE;
        if (!mask[l] && outcome_data[TONES * l +: TONES] != 0)
          fail($sformatf("outcome word %h has bits of lane %0d outside mask %h", outcome_data, l, mask));
      end
      round_model = (round_model + 1) % 256;
      rd_rounds[rd_cur]++;
      if (rd_rounds[rd_cur] == rd_count[rd_cur])
        rd_active = 1'b0;
    endfunction

    static function void forget_open_rounds();
      for (int r = event_next; r < rounds_formed; r++)
        event_state[r] = STATE_LOST;
      for (int r = score_next; r < rounds_formed; r++)
        score_state[r] = STATE_LOST;
      event_next = rounds_formed;
      score_next = rounds_formed;
    endfunction

    static function void on_core_reset();
      reset_epoch++;
      term_expect = 2;
      cut_beats = cur_count;
      cur_count = 0;
      beat_shown = 1'b0;
      forget_open_rounds();
      if (rd_active) begin
        rd_active = 1'b0;
        rd_aborted[rd_cur] = 1'b1;
      end
      for (int rd = 0; rd < rd_total; rd++)
        check_readout(rd);
      judge_rounds();
      judged = rounds_formed;
      for (int l = 0; l < LANES; l++) begin
        reference[l] = 0;
        pending[l] = 0;
        lane_hold(l, $realtime);
      end
      round_model = 0;
      reset_mirrors();
      clear_seq_queue();
      rx_readback.delete();
      readback_done_log.delete();
      rx_errors.delete();
      rx_readback_count = 0;
      rx_error_count = 0;
      low_starts.delete();
    endfunction

    static function void check_gated();
      if (seq_ready !== 1'b0 || dec_valid !== 1'b0 || outcome_valid !== 1'b0)
        fail("seq_ready, dec_valid or outcome_valid did not fall with core_rst_n");
    endfunction

    static task core_reset_on();
      core_reset_level = 1'b0;
      on_core_reset();
      #(0.05 * period);
      check_gated();
    endtask

    static task core_reset_off();
      core_reset_level = 1'b1;
      release_edge = edge_after($realtime);
      seq_rise = -1;
      dec_rise = -1;
      rise_watch = 1'b1;
      for (int l = 0; l < LANES; l++)
        lane_release(l, $realtime);
    endtask

    static function void set_adc_reset(int lane, logic value);
      adc_reset_level[lane] = value;
    endfunction

    static task adc_reset_on(int lane);
      set_adc_reset(lane, 1'b0);
      lane_hold(lane, $realtime);
    endtask

    static task adc_reset_off(int lane);
      set_adc_reset(lane, 1'b1);
      lane_release(lane, $realtime);
    endtask

    static task send_beat(logic [63:0] data, logic last);
      int accepted;
      wait_taken(push_beat(data, last), accepted);
    endtask

    static task wait_readback();
      int deadline;
      deadline = cycle_count + 3000;
      wait (rx_readback_count > 0 || cycle_count >= deadline);
    endtask

    static task wait_error();
      int deadline;
      deadline = cycle_count + 3000;
      wait (rx_error_count > 0 || cycle_count >= deadline);
    endtask

    static function packet_t pop_readback();
      if (rx_readback.size() == 0) begin
        fail("no READBACK packet arrived");
        return '0;
      end
      rx_readback_count = rx_readback.size() - 1;
      return rx_readback.pop_front();
    endfunction

    static function void take_error(logic [7:0] code, int unit, logic [7:0] opcode, bit check_unit);
      packet_t p;
      if (rx_errors.size() == 0) begin
        fail($sformatf("no ERROR packet arrived, code %h expected", code));
        return;
      end
      rx_error_count = rx_errors.size() - 1;
      p = rx_errors.pop_front();
      if (p.beat[0][55:48] !== code || p.beat[0][7:0] !== opcode || (check_unit && p.beat[0][34:32] !== 3'(unit)))
        fail($sformatf("ERROR packet %h, expected code %h unit %0d opcode %h", p.beat[0], code, unit, opcode));
    endfunction

    static task expect_error(logic [7:0] code, int unit, logic [7:0] opcode, bit check_unit);
      wait_error();
      take_error(code, unit, opcode, check_unit);
    endtask

    static function logic [127:0] take_readback(logic [7:0] opcode, int unit, int address);
      packet_t p;
      logic [63:0] head;
      int beats;
      p = pop_readback();
      head = {PKT_READBACK, opcode, 8'(address), 5'd0, 3'(unit), 32'd0};
      beats = opcode == OP_KERNEL_READ ? 3 : 2;
      if (p.beat[0] !== head || p.count != beats)
        fail($sformatf("READBACK %h with %0d beats, header %h expected", p.beat[0], p.count, head));
      if (opcode == OP_REG_READ && p.beat[1][63:32] !== 0)
        fail($sformatf("READBACK of a register has bits above 31: %h", p.beat[1]));
      return {p.beat[2], p.beat[1]};
    endfunction

    static task reg_read(int unit, int address, output logic [31:0] value);
      int accepted;
      wait_taken(push_beat(beat_reg_read(unit, address), 1'b1), accepted);
      wait_readback();
      value = take_readback(OP_REG_READ, unit, address);
    endtask

    static function void compare_reg(int unit, int address, logic [31:0] value, logic [31:0] want,
                                        logic [31:0] mask, string what);
      if ((value & mask) !== (want & mask))
        fail($sformatf("%s (unit %0d register %h) reads %h, expected %h under mask %h", what, unit, address,
                       value, want, mask));
    endfunction

    static task check_reg(int unit, int address, logic [31:0] want, logic [31:0] mask, string what);
      logic [31:0] value;
      reg_read(unit, address, value);
      compare_reg(unit, address, value, want, mask, what);
    endtask

    static task reg_write(int unit, int address, logic [31:0] value);
      send_beat(beat_reg_write(unit, address, value), 1'b1);
      mirror_reg_write(unit, address, value);
    endtask

    // back-to-back writes, one beat a cycle
    static function void queue_reg_write(int unit, int address, logic [31:0] value);
      void'(push_beat(beat_reg_write(unit, address, value), 1'b1));
      mirror_reg_write(unit, address, value);
    endfunction

    static function int queue_kernel_write(int lane, int address, logic [127:0] word);
      void'(push_beat(beat_kernel_head(lane, address), 1'b0));
      void'(push_beat(word[63:0], 1'b0));
      kernel_mirror[lane][address] = word;
      return push_beat(word[127:64], 1'b1);
    endfunction

    static task check_kernel(int lane, int address);
      int accepted;
      logic [127:0] word;
      wait_taken(push_beat(beat_kernel_read(lane, address), 1'b1), accepted);
      wait_readback();
      word = take_readback(OP_KERNEL_READ, lane, address);
      if (word !== kernel_mirror[lane][address])
        fail($sformatf("kernel word %0d of lane %0d reads %h, expected %h", address, lane, word,
                       kernel_mirror[lane][address]));
    endtask

    static task history_read(int lane, int index, output logic [63:0] word);
      int accepted;
      wait_taken(push_beat(beat_history_read(lane, index), 1'b1), accepted);
      wait_readback();
      word = 64'(take_readback(OP_HISTORY_READ, lane, index));
    endtask

    static function void compare_history(int lane, int index, logic [63:0] word);
      if (history_known[lane][index] && word !== history_mirror[lane][index])
        fail($sformatf("history %0d of lane %0d reads %h, expected %h", index, lane, word,
                       history_mirror[lane][index]));
    endfunction

    static task check_history(int lane, int index);
      logic [63:0] word;
      history_read(lane, index, word);
      compare_history(lane, index, word);
    endtask

    static function int queue_kernel(int lane, int first, int count);
      int last;
      for (int a = first; a < first + count; a++)
        last = queue_kernel_write(lane, a, kernel_file[256 * lane + a]);
      return last;
    endfunction

    static task load_kernel(int lane, int first, int count);
      int accepted;
      wait_taken(queue_kernel(lane, first, count), accepted);
    endtask

    static function void queue_config(int scn, int lane);
      int base;
      for (int t = 0; t < TONES; t++) begin
        base = ((scn * LANES + lane) * TONES + t) * 5;
        for (int i = 0; i < 5; i++)
          queue_reg_write(lane, 8'h10 + 8 * t + i, config_file[base + i]);
      end
    endfunction

    static task load_config(int scn, int lane);
      queue_config(scn, lane);
      send_beat(beat_nop(), 1'b1);
    endtask

    static task set_delays(int d0, int d1, int d2, int d3);
      queue_reg_write(4, 8'h10, d0);
      queue_reg_write(4, 8'h11, d1);
      queue_reg_write(4, 8'h12, d2);
      queue_reg_write(4, 8'h13, d3);
      send_beat(beat_nop(), 1'b1);
    endtask

    // the late bit fixes the lane's sample timing from the latest release on
    static function void apply_alignment(int lane, logic [31:0] status);
      int base;
      int newest;
      int first_word;
      if (!status[1])
        fail($sformatf("lane %0d STATUS never shows the read side running", lane));
      late_bit[lane] = status[0];
      newest = adc_count[lane] - 1;
      base = capture_edge(lane, newest) + 4 + late_bit[lane] - 2 * newest;
      first_word = newest;
      while (first_word > 0 && adc_t[lane][first_word - 1] > release_time[lane])
        first_word--;
      // A lane read again without a reset keeps its open span. A new base closes the old span first, so the
      // search from the oldest span never finds a stale one.
      if (aligned[lane] && valid_count[lane] > 0 && valid_to[lane][valid_count[lane] - 1] == NEVER) begin
        if (valid_base[lane][valid_count[lane] - 1] == base)
          return;
        valid_to[lane][valid_count[lane] - 1] = edge_after($realtime) - 1;
      end
      if (valid_count[lane] < SPANS_MAX) begin
        valid_from[lane][valid_count[lane]] = capture_edge(lane, first_word + 5) + 5 + late_bit[lane];
        valid_to[lane][valid_count[lane]] = NEVER;
        valid_base[lane][valid_count[lane]] = base;
        valid_count[lane]++;
      end
      if (lack_count[lane] > 0 && lack_spanned[lane][lack_count[lane] - 1] &&
          lack_to[lane][lack_count[lane] - 1] == NEVER)
        lack_to[lane][lack_count[lane] - 1] = valid_from[lane][valid_count[lane] - 1] - 1;
      aligned[lane] = 1'b1;
    endfunction

    static task learn_alignment(int lane);
      logic [31:0] status;
      int polls;
      if (hold[lane] != 0)
        fail($sformatf("bench tried to align lane %0d while it is in reset", lane));
      polls = 0;
      do begin
        reg_read(lane, 8'h00, status);
        polls++;
      end while (!status[1] && polls < 40);
      apply_alignment(lane, status);
    endtask

    static task learn_all();
      for (int l = 0; l < LANES; l++)
        learn_alignment(l);
    endtask

    static function logic [7:0] trigger_verdict(int mask, int length);
      int low;
      int high;
      if (rd_active)
        return ERR_BUSY_TRIGGER;
      if (mask == 0 || length < 16)
        return ERR_BAD_TRIGGER;
      low = 99;
      high = -1;
      for (int l = 0; l < LANES; l++)
        if (mask[l]) begin
          low = int'(delay_mirror[l]) < low ? int'(delay_mirror[l]) : low;
          high = int'(delay_mirror[l]) > high ? int'(delay_mirror[l]) : high;
        end
      if (high - low > 3)
        return ERR_DELAY_SPREAD;
      return 0;
    endfunction

    static function int open_readout(int accepted, int mask, int length, int count, int scn);
      int rd;
      rd = rd_total;
      rd_total++;
      rd_T[rd] = accepted;
      rd_mask[rd] = mask;
      rd_len[rd] = length;
      rd_count[rd] = count;
      for (int l = 0; l < LANES; l++)
        rd_delay[rd][l] = delay_mirror[l];
      rd_first[rd] = rounds_formed;
      rd_round0[rd] = round_model;
      rd_rounds[rd] = 0;
      rd_scn[rd] = scn;
      rd_aborted[rd] = 1'b0;
      rd_checked[rd] = 1'b0;
      rd_active = 1'b1;
      rd_cur = rd;
      return rd;
    endfunction

    // every masked lane's window 0 starts at the scenario's first stream pair
    static function void map_scenario(int mask, int plan, int scn);
      for (int l = 0; l < LANES; l++)
        if (mask[l]) begin
          if (!aligned[l])
            fail($sformatf("bench planned a scenario readout on lane %0d before learning its timing", l));
          src_start[l] = scn_start(scn);
          src_len[l] = scn_pairs(scn);
          src_origin[l] = plan + 5 + delay_mirror[l] - current_base(l);
        end
    endfunction

    static function int push_trigger(int mask, int length, int count);
      while (lead_beats.size() > 0)
        void'(push_beat(lead_beats.pop_front(), lead_last.pop_front()));
      return push_beat(beat_trigger(mask, length, count), 1'b1);
    endfunction

    static function int settle_trigger(int mask, int length, int count, int plan, int scn, logic [7:0] verdict,
                                          int accepted);
      last_accept = accepted;
      if (plan >= 0 && accepted != plan)
        fail($sformatf("trigger planned for edge %0d was accepted at edge %0d", plan, accepted));
      if (verdict == 0)
        return open_readout(accepted, mask, length, count, scn);
      if (verdict == ERR_BUSY_TRIGGER) begin
        trigger_rejects = bump(trigger_rejects);
        sticky[0] = 1'b1;
      end else
        sticky[6] = 1'b1;
      return -1;
    endfunction

    // Trigger accepted exactly at edge plan (or at once when plan is -1), behind any beats queued in
    // lead_beats. With a scenario, the results can be compared with the reference model's.
    static task trigger(int mask, int length, int count, int plan, int scn, output int rd);
      logic [7:0] verdict;
      int number;
      int accepted;
      if (plan >= 0 && scn >= 0) begin
        wait_edge(plan - 14 - lead_beats.size());
        map_scenario(mask, plan, scn);
      end
      if (plan >= 0)
        wait_edge(plan - 1 - lead_beats.size());
      verdict = trigger_verdict(mask, length);
      number = push_trigger(mask, length, count);
      wait_taken(number, accepted);
      rd = settle_trigger(mask, length, count, plan, scn, verdict, accepted);
      if (verdict != 0)
        expect_error(verdict, 4, OP_TRIGGER, 1'b1);
    endtask

    static function void check_rounds(int rd, int rounds);
      if (rd_rounds[rd] < rounds && !rd_aborted[rd])
        fail($sformatf("readout %0d formed %0d rounds, %0d expected", rd, rd_rounds[rd], rounds));
    endfunction

    static task wait_rounds(int rd, int rounds);
      int target;
      int epoch;
      int deadline;
      target = rd_first[rd] + rounds;
      epoch = reset_epoch;
      deadline = cycle_count + 20000;
      wait (rounds_formed >= target || reset_epoch != epoch || cycle_count >= deadline);
      check_rounds(rd, rounds);
    endtask

    static task wait_readout(int rd);
      wait_rounds(rd, rd_count[rd]);
    endtask

    // anything still open once the stream is idle counts as dropped
    static function void settle_drops();
      if (quiet_cycles < 24)
        fail("decoder stream never went idle");
      if (!rd_active) begin
        for (int r = event_next; r < rounds_formed; r++)
          event_drop(r);
        event_next = rounds_formed;
        for (int r = score_next; r < rounds_formed; r++)
          score_drop(r);
        score_next = rounds_formed;
      end
      judge_rounds();
    endfunction

    static task drain();
      int deadline;
      dec_mode = 0;
      quiet_cycles = 0;
      deadline = cycle_count + 6000;
      wait ((quiet_cycles >= 24 && seq_resolved == seq_pushed) || cycle_count >= deadline);
      settle_drops();
    endtask

    static function void check_readout(int rd);
      int length;
      int count;
      int mask;
      int serial;
      int first;
      int base;
      int cls;
      int line;
      int word;
      int pair;
      real latency;
      real rate;
      logic [63:0] scores;
      logic [TONES-1:0] outcomes;
      logic [67:0] reference_line;
      if (rd < 0 || rd_checked[rd])
        return;
      length = rd_len[rd];
      count = rd_aborted[rd] ? rd_rounds[rd] : rd_count[rd];
      mask = rd_mask[rd];
      rd_checked[rd] = 1'b1;
      if (rd_rounds[rd] < count)
        fail($sformatf("readout %0d formed only %0d of %0d rounds", rd, rd_rounds[rd], count));
      for (int l = 0; l < LANES; l++) begin
        if (!mask[l])
          continue;
        for (int w = 0; w < count; w++) begin
          serial = rd_first[rd] + w;
          first = rd_T[rd] + 5 + rd_delay[rd][l] + w * length;
          cls = window_class(l, first, length, base);
          expect_class[serial][l] = cls;
          if (l == trace_lane && w == 0)
            for (int i = 0; i < 4; i++)
              trace_state[0][i] = centroid[l][trace_tone][i];
          if (cls == CLASS_EXACT) begin
            scores = '0;
            integrate(l, first - base, length);
            for (int t = 0; t < TONES; t++)
              classify(l, t);
            for (int t = 0; t < TONES; t++) begin
              track(l, t);
              acc_mirror[l][t][0] = work_i[t];
              acc_mirror[l][t][1] = work_q[t];
              scores[16 * t +: 16] = work_score[t];
              outcomes[t] = work_outcome[t];
              if (require_unsaturated && (work_score[t] == 16'sh7fff || work_score[t] == 16'sh8000))
                fail($sformatf("score of lane %0d tone %0d window %0d is saturated", l, t, w));
            end
            acc_known[l] = 1'b1;
            windows_exact++;
            expect_scores[serial][l] = scores;
            history_mirror[l][round_index[serial]] = scores;
            history_known[l][round_index[serial]] = 1'b1;
            if (round_outcome[serial][TONES * l +: TONES] !== outcomes)
              fail($sformatf("outcome of lane %0d window %0d (round %0d): got %h, expected %h", l, w, serial,
                             round_outcome[serial][TONES * l +: TONES], outcomes));
            if (score_state[serial] == STATE_SENT)
              compare_scores(serial, l);
            if (rd_scn[rd] >= 0) begin
              line = scn_expect(rd_scn[rd]) + LANES * w + l;
              reference_line = {4'(outcomes), scores};
              if (reference_line !== expect_file[line])
                fail($sformatf("bench model and reference model disagree: lane %0d window %0d %h vs %h", l, w,
                               reference_line, expect_file[line]));
            end
            if (measure && event_state[serial] == STATE_SENT) begin
              pair = first + length - 1 - base;
              word = pair >>> 1;
              latency = edge_time(event_launch2[serial]) - adc_t[l][word];
              if (latency > latency_max)
                latency_max = latency;
            end
          end else if (cls == CLASS_MARKED) begin
            windows_marked++;
            lane_marked_seen[l] = 1'b1;
            acc_known[l] = 1'b0;
            history_known[l][round_index[serial]] = 1'b0;
          end else
            fail($sformatf("window %0d of lane %0d starts at edge %0d, %s", w, l, first,
                           "where the bench cannot tell whether it has samples"));
          if (l == trace_lane && w + 1 < WINDOWS_TRACE)
            for (int i = 0; i < 4; i++)
              trace_state[w + 1][i] = centroid[l][trace_tone][i];
        end
      end
      // a cut readout may or may not have written the history of the rounds around the reset
      if (rd_aborted[rd])
        for (int l = 0; l < LANES; l++)
          if (mask[l])
            for (int w = count - 2; w < count + 2; w++)
              if (w >= 0)
                history_known[l][(rd_round0[rd] + w) % 256] = 1'b0;
      // back-to-back windows give rounds exactly L cycles apart
      if (measure && count > 1) begin
        for (int w = 1; w < count; w++)
          if (round_edge[rd_first[rd] + w] - round_edge[rd_first[rd] + w - 1] != length)
            fail($sformatf("rounds %0d and %0d of readout %0d are %0d cycles apart, not %0d", w - 1, w, rd,
                           round_edge[rd_first[rd] + w] - round_edge[rd_first[rd] + w - 1], length));
        rate = 2.0 * length * (count - 1) /
               ((round_edge[rd_first[rd] + count - 1] - round_edge[rd_first[rd]]) * period);
        if (rate < rate_min)
          rate_min = rate;
      end
      judge_rounds();
    endfunction

    // final centroids and accumulators of a scenario readout against the reference model
    static function void check_scenario_final(int rd);
      int scn;
      int index;
      scn = rd_scn[rd];
      for (int l = 0; l < LANES; l++) begin
        if (!rd_mask[rd][l])
          continue;
        for (int t = 0; t < TONES; t++) begin
          index = ((scn * LANES + l) * TONES + t) * 6;
          for (int i = 0; i < 4; i++)
            if (centroid[l][t][i] !== final_file[index + i])
              fail($sformatf("bench model and reference model disagree on centroid %0d of lane %0d tone %0d", i, l, t));
          if (acc_mirror[l][t][0] !== final_file[index + 4] || acc_mirror[l][t][1] !== final_file[index + 5])
            fail($sformatf("bench model and reference model disagree on the accumulators of lane %0d tone %0d", l, t));
        end
      end
    endfunction

    // C0_I first, which takes the copy that the other three words return
    static task read_centroids(int lane, int tone);
      for (int i = 0; i < 4; i++)
        reg_read(lane, 8'h10 + 8 * tone + i, centroid_read[i]);
    endtask

    static function void compare_centroids(int lane, int tone);
      for (int i = 0; i < 4; i++)
        if (centroid_read[i] !== centroid[lane][tone][i])
          fail($sformatf("centroid word %0d of lane %0d tone %0d reads %h, the model has %h", i, lane, tone,
                         centroid_read[i], centroid[lane][tone][i]));
    endfunction

    static task check_centroids(int lane);
      for (int t = 0; t < TONES; t++) begin
        read_centroids(lane, t);
        compare_centroids(lane, t);
      end
    endtask

    static task check_tone_config(int lane);
      for (int t = 0; t < TONES; t++)
        check_reg(lane, 8'h14 + 8 * t, {19'd0, track_shift[lane][t], 2'd0, score_shift[lane][t]}, 32'h1f3f,
                  "TONE_CONFIG");
    endtask

    static task check_acc(int lane);
      if (!acc_known[lane])
        return;
      for (int t = 0; t < TONES; t++) begin
        check_reg(lane, 8'h15 + 8 * t, acc_mirror[lane][t][0], '1, "ACC_I");
        check_reg(lane, 8'h16 + 8 * t, acc_mirror[lane][t][1], '1, "ACC_Q");
      end
    endtask

    // sample pair of the first cycle of the first window, or 1 in bit 31 where that window is marked
    static function logic [31:0] first_sample(int rd, int lane);
      int base;
      int first;
      logic [23:0] pair;
      first = rd_T[rd] + 5 + rd_delay[rd][lane];
      if (window_class(lane, first, rd_len[rd], base) != CLASS_EXACT)
        return 32'h8000_0000;
      pair = pair_at(lane, first - base);
      return {4'd0, pair[23:12], 4'd0, pair[11:0]};
    endfunction

    static task check_first_sample(int rd, int lane);
      logic [31:0] want;
      want = first_sample(rd, lane);
      if (!want[31])
        check_reg(lane, 8'h01, want, 32'h0fff_0fff, "FIRST_SAMPLE");
    endtask

    static function void compare_lane_status(int lane, logic [31:0] value);
      if (hold[lane] == 0 && aligned[lane] && (value[1] !== 1'b1 || value[0] !== 1'(late_bit[lane])))
        fail($sformatf("lane %0d STATUS %h: running 1 and late %0d expected", lane, value, late_bit[lane]));
      if (value[3] !== lane_marked_seen[lane])
        fail($sformatf("lane %0d STATUS %h: marked-window bit %0d expected", lane, value, lane_marked_seen[lane]));
      if (fill_error_expected[lane] && value[2] !== 1'b1)
        fail($sformatf("lane %0d STATUS %h: fill error bit expected", lane, value));
      if (!fill_error_possible[lane] && value[2] !== 1'b0)
        fail($sformatf("lane %0d STATUS %h: fill error bit set with no cause", lane, value));
    endfunction

    static task check_lane_status(int lane);
      logic [31:0] value;
      reg_read(lane, 8'h00, value);
      compare_lane_status(lane, value);
    endtask

    static task clear_lane_status(int lane);
      reg_write(lane, 8'h00, 32'h0000_000c);
    endtask

    static task check_top_status();
      check_reg(4, 8'h01, sticky, 32'hff, "top STATUS");
      check_reg(4, 8'h04, trigger_rejects, 32'hffff, "TRIGGER_REJECTS");
      check_reg(4, 8'h05, score_drops, 32'hffff, "SCORE_DROPS");
      check_reg(4, 8'h06, event_drops, 32'hffff, "EVENT_DROPS");
      check_reg(4, 8'h07, readback_rejects, 32'hffff, "READBACK_REJECTS");
    endtask

    static function void check_leftovers();
      for (int rd = 0; rd < rd_total; rd++)
        if (!rd_checked[rd])
          check_readout(rd);
      if (judged < rounds_formed)
        fail($sformatf("the event of round %0d was never judged (state %0d)", judged, event_state[judged]));
      if (rx_errors.size() != 0)
        fail($sformatf("%0d unexpected ERROR packets, first %h", rx_errors.size(), rx_errors[0].beat[0]));
      if (rx_readback.size() != 0)
        fail($sformatf("%0d unexpected READBACK packets", rx_readback.size()));
    endfunction

    static task finish_checks();
      drain();
      check_leftovers();
      check_top_status();
      check_leftovers();
    endtask

    // Release order: 0 all converters then core, 1 core then converters, 2 interleaved.
    static task power_up(int order);
      for (int l = 0; l < LANES; l++) begin
        set_adc_reset(l, 1'b0);
        lane_hold(l, 0.0);
      end
      core_reset_level = 1'b0;
      for (int l = 0; l < LANES; l++)
        lane_hold(l, 0.0);
      term_expect = 2;
      wait_cycles(8);
      case (order)
        0: begin
          for (int l = 0; l < LANES; l++) begin
            at_offset(0.3);
            adc_reset_off(l);
          end
          at_offset(0.6);
          core_reset_off();
          void'(push_beat(beat_nop(), 1'b1));
        end
        1: begin
          at_offset(0.6);
          core_reset_off();
          void'(push_beat(beat_nop(), 1'b1));
          for (int l = 0; l < LANES; l++) begin
            at_offset(0.3 + 0.1 * l);
            adc_reset_off(l);
          end
        end
        default: begin
          at_offset(0.3);
          adc_reset_off(2);
          at_offset(0.6);
          core_reset_off();
          void'(push_beat(beat_nop(), 1'b1));
          at_offset(0.2);
          adc_reset_off(0);
          wait_cycles(3);
          at_offset(0.7);
          adc_reset_off(3);
          wait_cycles(5);
          at_offset(0.4);
          adc_reset_off(1);
        end
      endcase
      wait_cycles(20);
      if (term_expect != 0)
        fail("no TERMINATOR and MARKER after the first core reset");
      learn_all();
    endtask

    // windows [first_marked, last_marked] of a lane must be the marked ones, every other window exact
    static function void expect_marks(int rd, int lane, int first_marked, int last_marked);
      logic [63:0] marked;
      marked = '0;
      for (int w = first_marked; w <= last_marked; w++)
        if (w >= 0 && w < 64)
          marked[w] = 1'b1;
      expect_mark_set(rd, lane, marked);
    endfunction

    // the windows whose bits are set must be the marked ones, every other window exact
    static function void expect_mark_set(int rd, int lane, logic [63:0] marked);
      int serial;
      int want;
      for (int w = 0; w < rd_rounds[rd]; w++) begin
        serial = rd_first[rd] + w;
        want = (w < 64 && marked[w]) ? CLASS_MARKED : CLASS_EXACT;
        if (expect_class[serial][lane] != want)
          fail($sformatf("bench scenario: window %0d of lane %0d classed %0d, %0d intended", w, lane,
                         expect_class[serial][lane], want));
      end
    endfunction

    static function void expect_counts(int serial, logic [31:0] counts);
      if (event_state[serial] != STATE_SENT)
        fail($sformatf("the event of round %0d was not sent", serial));
      else if (event_head[serial][47:16] !== counts)
        fail($sformatf("EVENT of round %0d carries counts %h, %h expected", serial, event_head[serial][47:16], counts));
    endfunction

    static task set_phase_step(int step);
      real target;
      at_offset(0.35);
      for (int l = 0; l < LANES; l++)
        adc_reset_on(l);
      wait_cycles(2);
      for (int l = 0; l < LANES; l++) begin
        target = (0.0625 + 0.125 * (4 * l + step)) * period;
        adc_slip[l] = target - adc_phase[l];
        if (adc_slip[l] < 0.0)
          adc_slip[l] = adc_slip[l] + 2.0 * period;
      end
      wait_cycles(12);
      for (int l = 0; l < LANES; l++) begin
        at_offset(0.3 + 0.1 * l);
        adc_reset_off(l);
      end
      wait_cycles(24);
      learn_all();
    endtask

    static task test_workload();
      int rd;
      int delays [4][LANES];
      delays = '{'{0, 0, 0, 0}, '{0, 1, 2, 3}, '{3, 1, 0, 2}, '{12, 15, 13, 14}};
      power_up(0);
      for (int l = 0; l < LANES; l++)
        load_kernel(l, 0, scn_len(SCN_WORKLOAD));
      for (int step = 0; step < 4; step++) begin
        set_phase_step(step);
        for (int l = 0; l < LANES; l++) begin
          load_config(SCN_WORKLOAD, l);
          clear_lane_status(l);
        end
        set_delays(delays[step][0], delays[step][1], delays[step][2], delays[step][3]);
        measure = 1'b1;
        trigger(4'hf, scn_len(SCN_WORKLOAD), scn_count(SCN_WORKLOAD), cycle_now() + 30, SCN_WORKLOAD, rd);
        wait_readout(rd);
        drain();
        check_readout(rd);
        measure = 1'b0;
        check_scenario_final(rd);
        for (int l = 0; l < LANES; l++) begin
          expect_marks(rd, l, -1, -1);
          check_first_sample(rd, l);
          check_lane_status(l);
        end
        if (step == 0)
          for (int l = 0; l < LANES; l++) begin
            check_centroids(l);
            check_acc(l);
          end
      end
      finish_checks();
      $display("FIGURE lane_gsps %0.3f", rate_min);
      $display("FIGURE event_latency_ns %0.3f", latency_max);
      if (rate_min < 2.0)
        fail($sformatf("lane rate %0.3f samples per ns is below the required 2.0", rate_min));
      if (latency_max <= 0.0)
        fail("no event latency was measured");
      else if (latency_max > 28.0)
        fail($sformatf("event latency %0.3f ns exceeds the required 28 ns", latency_max));
    endtask

    static task test_windows();
      int rd;
      int seen_at;
      int found;
      bit moved;
      logic [31:0] first_word;
      logic [31:0] later [3];
      power_up(1);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 16);
        load_config(SCN_SHORT, l);
      end
      require_unsaturated = 1'b1;
      trace_lane = 0;
      trace_tone = 0;
      trigger(4'hf, 16, scn_count(SCN_SHORT), cycle_now() + 30, SCN_SHORT, rd);
      wait_rounds(rd, 10);
      seen_at = rd_rounds[rd];
      reg_read(0, 8'h10, first_word);
      wait_rounds(rd, 24);
      reg_read(0, 8'h11, later[0]);
      reg_read(0, 8'h12, later[1]);
      reg_read(0, 8'h13, later[2]);
      wait_readout(rd);
      drain();
      check_readout(rd);
      check_scenario_final(rd);

      // the copy taken by the C0_I read is one state of the tracker, taken near the read
      found = -1;
      for (int w = 0; w <= scn_count(SCN_SHORT); w++)
        if (trace_state[w][0] == first_word && trace_state[w][1] == later[0] && trace_state[w][2] == later[1] &&
            trace_state[w][3] == later[2])
          found = w;
      if (found < 0)
        fail($sformatf("centroids read during tracking (%h %h %h %h) are not a state the tracker had", first_word,
                       later[0], later[1], later[2]));
      else if (found < seen_at - 2 || found > seen_at + 3)
        fail($sformatf("centroid copy shows the state after window %0d, the read came after %0d rounds", found - 1,
                       seen_at));
      moved = 1'b0;
      for (int i = 0; i < 4; i++)
        if (found >= 0 && trace_state[24][i] != trace_state[found][i])
          moved = 1'b1;
      if (!moved)
        fail("bench scenario: the tracked centroid did not move between the two reads");
      trace_lane = -1;

      for (int l = 0; l < LANES; l++) begin
        expect_marks(rd, l, -1, -1);
        check_first_sample(rd, l);
        check_centroids(l);
        check_acc(l);
        check_tone_config(l);
        check_lane_status(l);
        for (int w = 0; w < scn_count(SCN_SHORT); w += 6)
          check_history(l, (rd_round0[rd] + w) % 256);
      end

      // 256-cycle windows on two lanes
      for (int l = 0; l < 2; l++) begin
        load_kernel(l, 16, 240);
        load_config(SCN_LONG, l);
      end
      trigger(4'b0011, 256, scn_count(SCN_LONG), cycle_now() + 30, SCN_LONG, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      check_scenario_final(rd);
      for (int l = 0; l < 2; l++) begin
        expect_marks(rd, l, -1, -1);
        check_first_sample(rd, l);
        check_centroids(l);
        check_acc(l);
        for (int w = 0; w < scn_count(SCN_LONG); w++)
          check_history(l, (rd_round0[rd] + w) % 256);
      end

      // Small weights with centroids close together keep the products small, so the score shifts are 0 to 3
      // and the scores show the low bits of every product. With the centroids far apart both factors of each
      // product span the bits around 2^13 to 2^15. In the wide scenario the centroid differences reach 2^28
      // to 2^31, so the high digits of the difference count as well.
      for (int l = 0; l < LANES; l++)
        for (int a = 0; a < 16; a++)
          void'(queue_kernel_write(l, a, close_file[16 * l + a]));
      for (int scn = SCN_CLOSE; scn <= SCN_WIDE; scn++) begin
        for (int l = 0; l < LANES; l++)
          queue_config(scn, l);
        send_beat(beat_nop(), 1'b1);
        trigger(4'hf, 16, scn_count(scn), cycle_now() + 30, scn, rd);
        wait_readout(rd);
        drain();
        check_readout(rd);
        check_scenario_final(rd);
        for (int l = 0; l < LANES; l++) begin
          expect_marks(rd, l, -1, -1);
          check_acc(l);
        end
      end
      for (int l = 0; l < LANES; l++)
        check_centroids(l);
      finish_checks();
    endtask

    static task test_config();
      int rd;
      int rd_next;
      int number;
      int accepted;
      logic [127:0] word;
      logic [31:0] pattern;
      int unlisted_top [5];
      int unlisted_lane [8];
      int last_round;
      int rd_edge;
      unlisted_top = '{8'h08, 8'h0f, 8'h14, 8'h20, 8'hff};
      unlisted_lane = '{8'h02, 8'h0f, 8'h17, 8'h1f, 8'h10 + 8 * TONES, 8'h14 + 8 * TONES, 8'h30, 8'hff};
      power_up(2);

      // top registers after reset
      check_reg(4, 8'h00, ID_VALUE, '1, "ID");
      check_reg(4, 8'h02, 0, 32'hf, "BUSY");
      check_reg(4, 8'h03, 0, 32'hff, "ROUND");
      for (int l = 0; l < LANES; l++)
        check_reg(4, 8'h10 + l, 0, 32'hf, "DELAY");
      check_top_status();
      foreach (unlisted_top[i])
        check_reg(4, unlisted_top[i], 0, '1, "unlisted top register");

      // read-only and unlisted addresses ignore writes, two writes in a row apply in order
      reg_write(4, 8'h00, 32'h0);
      reg_write(4, 8'h02, 32'hf);
      reg_write(4, 8'h03, 32'h55);
      reg_write(4, 8'h08, 32'h1234);
      check_reg(4, 8'h00, ID_VALUE, '1, "ID after a write");
      check_reg(4, 8'h02, 0, 32'hf, "BUSY after a write");
      check_reg(4, 8'h03, 0, 32'hff, "ROUND after a write");
      check_reg(4, 8'h08, 0, '1, "unlisted top register after a write");
      queue_reg_write(4, 8'h10, 5);
      queue_reg_write(4, 8'h10, 9);
      queue_reg_write(4, 8'h11, 32'hffff_fffa);
      send_beat(beat_nop(), 1'b1);
      check_reg(4, 8'h10, 9, 32'hf, "DELAY0 after two writes in a row");
      check_reg(4, 8'h11, 32'ha, 32'hf, "DELAY1");
      set_delays(0, 0, 0, 0);

      // lane registers after reset
      for (int l = 0; l < LANES; l++) begin
        check_reg(l, 8'h00, 0, 32'hc, "lane STATUS sticky bits");
        check_reg(l, 8'h01, 0, 32'h0fff_0fff, "FIRST_SAMPLE");
        check_centroids(l);
        check_tone_config(l);
        check_acc(l);
        foreach (unlisted_lane[i])
          check_reg(l, unlisted_lane[i], 0, '1, "unlisted lane register");
      end

      // centroid and tone registers take every bit
      for (int l = 0; l < LANES; l++)
        for (int t = 0; t < TONES; t++) begin
          for (int i = 0; i < 4; i++) begin
            pattern = {4'(l), 4'(t), 4'(i), 4'ha} * 32'h0001_0001 ^ 32'h8000_0000 * (i % 2);
            queue_reg_write(l, 8'h10 + 8 * t + i, pattern);
          end
          queue_reg_write(l, 8'h14 + 8 * t, {19'd0, 5'(3 * t + l + 17), 2'd0, 6'(9 * t + l + 30)});
        end
      send_beat(beat_nop(), 1'b1);
      for (int l = 0; l < LANES; l++) begin
        check_centroids(l);
        check_tone_config(l);
      end

      // TONE_CONFIG of every tone first and then every other register of the lanes, and the reverse, so a
      // write that also lands in another register of its tone shows
      for (int l = 0; l < LANES; l++)
        for (int t = 0; t < TONES; t++)
          queue_reg_write(l, 8'h14 + 8 * t, {19'd0, 5'(2 * l + t + 1), 2'd0, 6'(5 * t + l + 7)});
      for (int l = 0; l < LANES; l++)
        for (int t = 0; t < TONES; t++) begin
          for (int i = 0; i < 4; i++)
            queue_reg_write(l, 8'h10 + 8 * t + i, 32'h9e37_79b9 * (12 * l + 4 * t + i + 1));
          queue_reg_write(l, 8'h15 + 8 * t, 32'h0000_1f3f);
          queue_reg_write(l, 8'h16 + 8 * t, 32'h0000_1f3f);
        end
      send_beat(beat_nop(), 1'b1);
      for (int l = 0; l < LANES; l++) begin
        check_tone_config(l);
        check_centroids(l);
      end
      for (int l = 0; l < LANES; l++)
        for (int t = 0; t < TONES; t++)
          for (int i = 0; i < 4; i++)
            queue_reg_write(l, 8'h10 + 8 * t + i, 32'h7f4a_7c15 * (12 * l + 4 * t + i + 1));
      for (int l = 0; l < LANES; l++)
        for (int t = 0; t < TONES; t++)
          queue_reg_write(l, 8'h14 + 8 * t, {19'd0, 5'(l + 3 * t + 2), 2'd0, 6'(7 * l + t + 3)});
      send_beat(beat_nop(), 1'b1);
      for (int l = 0; l < LANES; l++) begin
        check_centroids(l);
        check_tone_config(l);
      end

      // one readback copy per lane: C0_I of tone 1 fills it, and the other three words of any tone return it
      reg_read(2, 8'h18, centroid_read[0]);
      reg_read(2, 8'h13, centroid_read[3]);
      reg_read(2, 8'h11 + 8 * (TONES - 1), centroid_read[1]);
      reg_read(2, 8'h12, centroid_read[2]);
      compare_centroids(2, 1);
      reg_write(1, 8'h15, 32'h1234_5678);
      reg_write(1, 8'h16, 32'h1234_5678);
      reg_write(1, 8'h01, 32'h0123_0456);
      reg_write(1, 8'h17, 32'h0000_1111);
      reg_write(1, 8'h30, 32'h0000_2222);
      check_reg(1, 8'h15, 0, '1, "ACC_I after a write");
      check_reg(1, 8'h16, 0, '1, "ACC_Q after a write");
      check_reg(1, 8'h01, 0, '1, "FIRST_SAMPLE after a write");
      check_reg(1, 8'h17, 0, '1, "unlisted lane register after a write");
      check_reg(1, 8'h30, 0, '1, "unlisted lane register after a write");
      reg_write(2, 8'h00, 32'hffff_ffff);
      check_lane_status(2);

      // kernel words
      for (int l = 0; l < LANES; l++)
        load_kernel(l, 0, 16);
      for (int i = 0; i < 8; i++) begin
        word = {$urandom, $urandom, $urandom, $urandom};
        number = queue_kernel_write(i % 4, 100 + 17 * i, word);
      end
      wait_taken(number, accepted);
      for (int i = 0; i < 8; i++)
        check_kernel(i % 4, 100 + 17 * i);
      for (int l = 0; l < LANES; l++) begin
        check_kernel(l, 0);
        check_kernel(l, 15);
      end

      // The macros start with unknown contents, so the word that the bad packets below must leave alone is written first.
      word = {$urandom, $urandom, $urandom, $urandom};
      number = queue_kernel_write(1, 100, word);
      wait_taken(number, accepted);
      check_kernel(1, 100);

      // bad packets: error 0x04 and a discard up to the next seq_last
      send_beat({8'h07, 56'd0}, 1'b1);
      expect_error(ERR_BAD_PACKET, 4, 8'h07, 1'b1);
      send_beat({8'hff, 56'h12_3456}, 1'b1);
      expect_error(ERR_BAD_PACKET, 4, 8'hff, 1'b1);
      void'(push_beat({8'h07, 56'd0}, 1'b0));
      send_beat(beat_reg_write(4, 8'h12, 6), 1'b1);
      expect_error(ERR_BAD_PACKET, 4, 8'h07, 1'b1);
      check_reg(4, 8'h12, 0, 32'hf, "DELAY2 written inside a discarded stretch");
      send_beat(beat_reg_read(5, 8'h00), 1'b1);
      expect_error(ERR_BAD_PACKET, 5, OP_REG_READ, 1'b0);
      send_beat(beat_reg_write(7, 8'h10, 3), 1'b1);
      expect_error(ERR_BAD_PACKET, 7, OP_REG_WRITE, 1'b0);
      void'(push_beat(beat_kernel_head(1, 100), 1'b0));
      send_beat(64'hdead_beef_0000_0001, 1'b1);
      expect_error(ERR_BAD_PACKET, 1, OP_KERNEL_WRITE, 1'b1);
      check_kernel(1, 100);
      void'(push_beat(beat_kernel_head(1, 100), 1'b0));
      void'(push_beat(64'hdead_beef_0000_0002, 1'b0));
      void'(push_beat(64'hdead_beef_0000_0003, 1'b0));
      send_beat(beat_reg_write(4, 8'h10, 6), 1'b1);
      expect_error(ERR_BAD_PACKET, 1, OP_KERNEL_WRITE, 1'b1);
      check_kernel(1, 100);
      check_reg(4, 8'h10, 0, 32'hf, "DELAY0 written inside a discarded stretch");
      void'(push_beat(beat_reg_read(4, 8'h00), 1'b0));
      send_beat(beat_reg_write(4, 8'h11, 6), 1'b1);
      expect_error(ERR_BAD_PACKET, 4, OP_REG_READ, 1'b1);
      check_reg(4, 8'h11, 0, 32'hf, "DELAY1 written inside a discarded stretch");
      void'(push_beat(beat_nop(), 1'b0));
      send_beat(beat_nop(), 1'b1);
      expect_error(ERR_BAD_PACKET, 4, OP_NOP, 1'b1);
      sticky[3] = 1'b1;
      check_top_status();
      reg_write(4, 8'h01, 32'h0000_0008);
      check_top_status();

      // requests to a busy lane are rejected, reads and other lanes are served
      for (int l = 0; l < LANES; l++)
        load_config(SCN_SHORT, l);
      trigger(4'b0011, 16, 12, cycle_now() + 30, SCN_SHORT, rd);
      wait_rounds(rd, 2);
      send_beat(beat_reg_write(0, 8'h10, 32'h1111), 1'b1);
      expect_error(ERR_BUSY_LANE, 0, OP_REG_WRITE, 1'b1);
      void'(push_beat(beat_kernel_head(1, 3), 1'b0));
      void'(push_beat(64'h1, 1'b0));
      send_beat(64'h2, 1'b1);
      expect_error(ERR_BUSY_LANE, 1, OP_KERNEL_WRITE, 1'b1);
      send_beat(beat_kernel_read(0, 5), 1'b1);
      expect_error(ERR_BUSY_LANE, 0, OP_KERNEL_READ, 1'b1);
      send_beat(beat_reg_write(1, 8'h14, 0), 1'b1);
      expect_error(ERR_BUSY_LANE, 1, OP_REG_WRITE, 1'b1);
      sticky[1] = 1'b1;
      check_reg(0, 8'h00, 32'h2, 32'h2, "lane STATUS read while busy");
      check_reg(1, 8'h14, {19'd0, track_shift[1][0], 2'd0, score_shift[1][0]}, 32'h1f3f, "TONE_CONFIG read while busy");
      check_reg(4, 8'h02, 32'h3, 32'hf, "BUSY during a readout");
      reg_write(2, 8'h1c, 32'h0000_0305);
      number = queue_kernel_write(3, 20, {4{$urandom}});
      wait_taken(number, accepted);
      reg_write(4, 8'h12, 1);

      // A write to the busy lane eight cycles before its last round is formed is rejected, and a trigger in
      // the cycle after that round's outcome starts at its fixed time. The edge at which busy ends is left
      // alone, because the interface document does not tie it to outcome_valid.
      last_round = round_edge[rd_first[rd]] + 11 * 16;
      wait_edge(last_round - 9);
      void'(push_beat(beat_reg_write(0, 8'h14, 32'h0000_0101), 1'b1));
      for (int i = 0; i < 8; i++)
        void'(push_beat(beat_nop(), 1'b1));
      number = push_beat(beat_trigger(4'b0010, 16, 2), 1'b1);
      wait_taken(number, accepted);
      #(0.2 * period);
      if (accepted != last_round + 1)
        fail($sformatf("trigger planned for edge %0d was accepted at edge %0d", last_round + 1, accepted));
      if (rd_active || rd_rounds[rd] != 12)
        fail($sformatf("readout %0d had formed %0d of 12 rounds when the next trigger was accepted", rd,
                       rd_rounds[rd]));
      rd_edge = settle_trigger(4'b0010, 16, 2, last_round + 1, -1, 8'h00, accepted);
      expect_error(ERR_BUSY_LANE, 0, OP_REG_WRITE, 1'b1);
      check_readout(rd);
      wait_readout(rd_edge);
      check_readout(rd_edge);
      check_first_sample(rd_edge, 1);

      // kernel word, tone register and trigger on consecutive beats right behind the readout
      word = {4{32'h05fb_07f9}};
      lead_beats.push_back(beat_kernel_head(0, 3));
      lead_last.push_back(1'b0);
      lead_beats.push_back(word[63:0]);
      lead_last.push_back(1'b0);
      lead_beats.push_back(word[127:64]);
      lead_last.push_back(1'b1);
      lead_beats.push_back(beat_reg_write(0, 8'h14, 32'h0000_021a));
      lead_last.push_back(1'b1);
      kernel_mirror[0][3] = word;
      mirror_reg_write(0, 8'h14, 32'h0000_021a);
      trigger(4'b0001, 16, 4, cycle_now() + 8, -1, rd_next);
      wait_readout(rd_next);
      drain();
      check_readout(rd_next);
      check_first_sample(rd_next, 0);
      for (int l = 0; l < LANES; l++) begin
        check_kernel(l, 3);
        check_tone_config(l);
      end
      check_kernel(3, 20);

      // history of both readouts
      for (int w = 0; w < 12; w++) begin
        check_history(0, (rd_round0[rd] + w) % 256);
        check_history(1, (rd_round0[rd] + w) % 256);
      end
      for (int w = 0; w < 4; w++)
        check_history(0, (rd_round0[rd_next] + w) % 256);
      finish_checks();
    endtask

    static task test_triggers();
      int rd;
      int spread [LANES];
      int rd_first_readout;
      int rd_rejected;
      int number;
      int accepted;
      logic [31:0] value;
      packet_t packet;
      power_up(0);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 64);
        load_config(SCN_SHORT, l);
      end

      // a second trigger one cycle behind a running readout
      trigger(4'b0011, 64, 8, cycle_now() + 30, -1, rd_first_readout);
      trigger(4'b0100, 16, 4, -1, -1, rd_rejected);
      if (last_accept != rd_T[rd_first_readout] + 1)
        fail($sformatf("second trigger taken at edge %0d, one cycle after %0d intended", last_accept,
                       rd_T[rd_first_readout]));

      // while busy, 0x01 is reported ahead of bad parameters and a delay spread
      trigger(4'b0000, 16, 1, -1, -1, rd_rejected);
      trigger(4'b0100, 15, 1, -1, -1, rd_rejected);
      set_delays(0, 0, 0, 4);
      trigger(4'b1001, 16, 1, -1, -1, rd_rejected);
      set_delays(0, 0, 0, 0);

      // a clearing write on the beat before a rejected trigger leaves a count of 1
      lead_beats.push_back(beat_reg_write(4, 8'h04, 0));
      lead_last.push_back(1'b1);
      mirror_reg_write(4, 8'h04, 0);
      trigger(4'b0100, 16, 1, -1, -1, rd_rejected);
      check_reg(4, 8'h04, 1, 32'hffff, "TRIGGER_REJECTS after a clear and a rejected trigger on consecutive beats");

      // In the other order the count and the clear may meet in one cycle, so 0 and 1 are both right.
      void'(push_beat(beat_trigger(4'b0100, 16, 1), 1'b1));
      number = push_beat(beat_reg_write(4, 8'h04, 0), 1'b1);
      wait_taken(number, accepted);
      expect_error(ERR_BUSY_TRIGGER, 4, OP_TRIGGER, 1'b1);
      sticky[0] = 1'b1;
      reg_read(4, 8'h04, value);
      if (value[15:0] > 1)
        fail($sformatf("TRIGGER_REJECTS reads %0d after a rejected trigger and a clear on the next beat",
                       value[15:0]));
      trigger_rejects = value[15:0];
      $display("note: a rejected trigger and a clear on the next beat leave TRIGGER_REJECTS at %0d", value[15:0]);

      // a kernel read of a busy lane meeting a full readback queue reports 0x02 only
      dec_mode = 1;
      send_beat(beat_reg_read(4, 8'h03), 1'b1);
      wait_cycles(4);
      send_beat(beat_kernel_read(0, 5), 1'b1);
      send_beat(beat_history_read(2, 0), 1'b1);
      readback_rejects = bump(readback_rejects);
      sticky[1] = 1'b1;
      sticky[2] = 1'b1;
      wait_cycles(4);
      dec_mode = 0;
      wait_readback();
      packet = pop_readback();
      if (packet.beat[0] !== {PKT_READBACK, OP_REG_READ, 8'h03, 5'd0, 3'd4, 32'd0})
        fail($sformatf("readback held by the stall has header %h", packet.beat[0]));
      expect_error(ERR_BUSY_LANE, 0, OP_KERNEL_READ, 1'b1);
      expect_error(ERR_READBACK_FULL, 2, OP_HISTORY_READ, 1'b1);
      reg_read(4, 8'h07, value);
      if (value[15:0] != readback_rejects && value[15:0] != readback_rejects + 1)
        fail($sformatf("READBACK_REJECTS reads %0d, %0d or %0d expected", value[15:0], readback_rejects,
                       readback_rejects + 1));
      $display("note: a read rejected with 0x02 while the readback queue was full %s READBACK_REJECTS",
               value[15:0] == readback_rejects ? "did not count in" : "counted in");
      readback_rejects = value[15:0];
      wait_readout(rd_first_readout);
      drain();
      check_readout(rd_first_readout);
      trigger(4'b0100, 16, 4, cycle_now() + 30, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_counts(rd_first[rd], 32'h0001_0000);

      // bad parameters and the delay spread, 0x06 reported ahead of 0x05
      trigger(4'b0000, 16, 1, -1, -1, rd);
      trigger(4'b0001, 15, 1, -1, -1, rd);
      set_delays(0, 4, 0, 0);
      trigger(4'b0011, 16, 2, -1, -1, rd);
      trigger(4'b0011, 15, 2, -1, -1, rd);
      trigger(4'b0001, 16, 2, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      set_delays(1, 4, 2, 3);
      trigger(4'b1111, 16, 6, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      for (int l = 0; l < LANES; l++)
        check_first_sample(rd, l);
      set_delays(12, 15, 13, 14);
      trigger(4'b1111, 16, 3, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);

      // Every base delay on every lane with the other lanes 3 cycles later (accepted), or with one of them
      // 4 cycles later (rejected). The delays of unmasked lanes do not count.
      for (int base = 0; base <= 12; base++)
        for (int low = 0; low < LANES; low++) begin
          for (int l = 0; l < LANES; l++)
            spread[l] = l == low ? base : base + 3;
          set_delays(spread[0], spread[1], spread[2], spread[3]);
          trigger(4'hf, 16, 1, cycle_now() + 20, -1, rd);
          wait_readout(rd);
          drain();
          check_readout(rd);
          if (base <= 11) begin
            for (int l = 0; l < LANES; l++)
              spread[l] = l == low ? base : (l == (low + 1) % LANES ? base + 4 : base + 2);
            set_delays(spread[0], spread[1], spread[2], spread[3]);
            trigger(4'hf, 16, 1, -1, -1, rd);
          end
        end
      set_delays(0, 3, 15, 15);
      trigger(4'b0011, 16, 1, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);

      // a delay written on the beat before the trigger applies to it
      set_delays(0, 0, 0, 0);
      lead_beats.push_back(beat_reg_write(4, 8'h10, 7));
      lead_last.push_back(1'b1);
      mirror_reg_write(4, 8'h10, 7);
      trigger(4'b0001, 16, 3, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      check_first_sample(rd, 0);

      // single windows of the longest and the shortest length
      set_delays(0, 0, 0, 0);
      load_kernel(3, 64, 192);
      trigger(4'b1000, 256, 1, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      check_first_sample(rd, 3);
      trigger(4'b1000, 16, 1, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      check_acc(3);

      // BUSY, ROUND and the counters
      trigger(4'b0101, 16, 6, cycle_now() + 20, -1, rd);
      wait_rounds(rd, 2);
      check_reg(4, 8'h02, 32'h5, 32'hf, "BUSY during a readout");
      wait_readout(rd);
      drain();
      check_readout(rd);
      check_reg(4, 8'h02, 0, 32'hf, "BUSY after a readout");
      check_reg(4, 8'h03, round_model, 32'hff, "ROUND");
      check_top_status();
      reg_write(4, 8'h04, 32'h1234);
      reg_write(4, 8'h01, 32'h0000_0001);
      check_top_status();
      finish_checks();
    endtask

    static task test_stall();
      int rd_a;
      int rd_b;
      int rd;
      int sent_before;
      int target;
      int number;
      int accepted;
      int index;
      bit new_seen;
      packet_t p;
      logic [63:0] old_history [18];
      logic [63:0] swept [18];
      logic [7:0] order [13];
      order = '{PKT_READBACK, PKT_EVENT, PKT_EVENT, PKT_EVENT, PKT_EVENT, PKT_EVENT, PKT_EVENT, PKT_EVENT,
                PKT_EVENT, PKT_ERROR, PKT_ERROR, PKT_SCORES, PKT_SCORES};
      power_up(1);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 16);
        load_config(SCN_SHORT, l);
      end

      // The first read is put out at once and then held by the stall, so it leaves first. The other
      // three meet its queued reply, and a trigger follows them on consecutive beats.
      dec_mode = 1;
      wait_cycles(4);
      sent_before = packets_seen;
      send_beat(beat_reg_read(4, 8'h00), 1'b1);
      wait_cycles(20);
      lead_beats.push_back(beat_reg_read(0, 8'h00));
      lead_last.push_back(1'b1);
      lead_beats.push_back(beat_history_read(1, 0));
      lead_last.push_back(1'b1);
      lead_beats.push_back(beat_kernel_read(2, 0));
      lead_last.push_back(1'b1);
      trigger(4'hf, 16, 10, cycle_now() + 30, SCN_SHORT, rd_a);
      for (int i = 0; i < 3; i++)
        readback_rejects = bump(readback_rejects);
      sticky[2] = 1'b1;
      sticky[7] = 1'b1;
      wait_readout(rd_a);
      trigger(4'b0011, 16, 3, cycle_now() + 20, -1, rd_b);
      wait_readout(rd_b);
      wait_cycles(20);
      if (packets_seen != sent_before)
        fail("decoder packets were sent while dec_ready was low");

      // release: the readback already on the port, then events, errors and scores
      kind_log.delete();
      dec_mode = 0;
      wait_readback();
      p = pop_readback();
      if (p.beat[0] !== {PKT_READBACK, OP_REG_READ, 8'h00, 5'd0, 3'd4, 32'd0} || p.beat[1] !== 64'(ID_VALUE))
        fail($sformatf("queued readback of ID returned %h %h", p.beat[0], p.beat[1]));
      expect_error(ERR_READBACK_FULL, 0, OP_REG_READ, 1'b1);
      expect_error(ERR_READBACK_FULL, 1, OP_HISTORY_READ, 1'b1);
      drain();
      if (kind_log.size() != 13)
        fail($sformatf("%0d packets after the stall, 13 expected", kind_log.size()));
      else
        for (int i = 0; i < 13; i++)
          if (kind_log[i] != order[i])
            fail($sformatf("packet %0d after the stall is of type %h, %h expected", i, kind_log[i], order[i]));
      check_readout(rd_a);
      check_readout(rd_b);
      check_first_sample(rd_b, 0);
      check_first_sample(rd_b, 1);
      check_first_sample(rd_a, 2);
      check_first_sample(rd_a, 3);
      for (int w = 0; w < 10; w++) begin
        if (event_state[rd_first[rd_a] + w] != (w < 8 ? STATE_SENT : STATE_DROPPED))
          fail($sformatf("event of stalled round %0d: state %0d", w, event_state[rd_first[rd_a] + w]));
        if (score_state[rd_first[rd_a] + w] != (w < 2 ? STATE_SENT : STATE_DROPPED))
          fail($sformatf("scores of stalled round %0d: state %0d", w, score_state[rd_first[rd_a] + w]));
      end

      // per-lane references and counts after drops under changing masks
      trigger(4'b0110, 16, 2, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_counts(rd_first[rd], 32'h0003_0600);
      trigger(4'b1001, 16, 2, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_counts(rd_first[rd], 32'h0300_0006);
      if (event_drops != 5 || score_drops != 11 || readback_rejects != 3)
        fail($sformatf("bench scenario: drops %0d %0d %0d, 5 11 3 intended", event_drops, score_drops,
                       readback_rejects));
      check_top_status();
      reg_write(4, 8'h01, 32'hff);
      reg_write(4, 8'h05, 0);
      reg_write(4, 8'h06, 0);
      reg_write(4, 8'h07, 0);
      check_top_status();

      // a pending count saturates at 254, and the round index wraps the history ring
      dec_mode = 1;
      trigger(4'b0001, 16, 270, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      trigger(4'b0001, 16, 1, cycle_now() + 20, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_counts(rd_first[rd], 32'h0000_00ff);
      check_top_status();
      for (int l = 1; l < LANES; l++)
        for (int i = 0; i < 17; i++)
          if (history_known[l][i])
            check_history(l, i);

      // history reads swept across the cycle in which each round is written
      trigger(4'b0001, 16, 18, cycle_now() + 20, -1, rd);
      wait_rounds(rd, 1);
      for (int w = 2; w < 18; w++) begin
        index = (rd_round0[rd] + w) % 256;
        old_history[w] = history_mirror[0][index];
        if (!history_known[0][index])
          fail($sformatf("bench scenario: history %0d of lane 0 is not known before the sweep", index));
        target = round_edge[rd_first[rd]] + 16 * w + (w - 12);
        wait_edge(target - 1);
        number = push_beat(beat_history_read(0, index), 1'b1);
        wait_taken(number, accepted);
        if (accepted != target)
          fail($sformatf("history read planned for edge %0d was taken at %0d", target, accepted));
        wait_readback();
      p = pop_readback();
        swept[w] = p.beat[1];
      end
      wait_readout(rd);
      drain();
      check_readout(rd);
      new_seen = 1'b0;
      for (int w = 2; w < 18; w++) begin
        index = (rd_round0[rd] + w) % 256;
        if (swept[w] === history_mirror[0][index] && history_known[0][index])
          new_seen = 1'b1;
        else if (swept[w] === old_history[w]) begin
          if (new_seen)
            fail($sformatf("history read %0d cycles from its round returned the old word after a new one", w - 12));
        end else
          fail($sformatf("history read %0d cycles from its round returned %h, neither %h nor %h", w - 12, swept[w],
                         old_history[w], history_mirror[0][index]));
      end

      // drop counters and sticky bits change in the cycle after the drop
      busy_window();
      drop_timing(1'b0, 8'h05, -1);
      drop_timing(1'b0, 8'h01, 4);
      drop_timing(1'b1, 8'h06, -1);
      drop_timing(1'b1, 8'h01, 5);
      finish_checks();
    endtask

    // BUSY rises at the edge that accepts a trigger. A BUSY read on the beat before the trigger must see 0 and
    // one on the beat after it 1, so a top register read taken at edge R returns the state after edge R - 1
    // or R. The drop checks below rely on that window.
    static task busy_window();
      int rd;
      int number;
      int accepted;
      int plan;
      logic [31:0] value;
      for (int after = 0; after < 2; after++) begin
        plan = cycle_now() + 20;
        wait_edge(plan - 2);
        if (!after)
          void'(push_beat(beat_reg_read(4, 8'h02), 1'b1));
        number = push_beat(beat_trigger(4'b0001, 16, 1), 1'b1);
        if (after)
          void'(push_beat(beat_reg_read(4, 8'h02), 1'b1));
        wait_taken(number, accepted);
        rd = settle_trigger(4'b0001, 16, 1, plan - after, -1, 8'h00, accepted);
        wait_readback();
        value = 32'(take_readback(OP_REG_READ, 4, 8'h02));
        if (value[0] !== 1'(after))
          fail($sformatf("BUSY read on the beat %s the trigger reads %h", after ? "after" : "before", value));
        wait_readout(rd);
        drain();
        check_readout(rd);
      end
    endtask

    // The round whose packet is dropped is formed at edge F (outcome_valid rises there), and the counter and
    // sticky bit show the drop in the cycle after it. With the read window above, a read taken at F - 1 must
    // show the old value and one taken at F + 1 the new.
    static task drop_timing(bit events, int address, int bit_index);
      int rd;
      int count;
      int drop_edge;
      int read_edge;
      int number;
      int accepted;
      logic [31:0] value;
      bit changed;
      count = events ? EVENT_SLOTS + 1 : SCORE_SLOTS + 1;
      for (int offset = -1; offset <= 1; offset += 2) begin
        reg_write(4, 8'h01, 32'hff);
        reg_write(4, 8'h05, 0);
        reg_write(4, 8'h06, 0);
        dec_mode = 1;
        trigger(4'b0001, 16, count, cycle_now() + 20, -1, rd);
        wait_rounds(rd, 1);
        drop_edge = round_edge[rd_first[rd]] + 16 * (count - 1);
        read_edge = drop_edge + offset;
        wait_edge(read_edge - 1);
        number = push_beat(beat_reg_read(4, address), 1'b1);
        wait_taken(number, accepted);
        if (accepted != read_edge)
          fail($sformatf("register read planned for edge %0d was taken at %0d", read_edge, accepted));
        wait_readout(rd);
        dec_mode = 0;
        wait_readback();
        value = 32'(take_readback(OP_REG_READ, 4, address));
        drain();
        check_readout(rd);
        changed = bit_index < 0 ? value[15:0] != 0 : value[bit_index];
        if (changed != (offset > 0))
          fail($sformatf("%s dropped at edge %0d: register %h read at edge %0d gives %h", events ? "event" : "scores",
                         drop_edge, address, read_edge, value));
      end
    endtask

    static task test_core_reset();
      int rd;
      int first;
      int number;
      int accepted;
      int waited;
      int round2;
      power_up(2);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 32);
        load_config(SCN_SHORT, l);
      end
      set_delays(2, 0, 1, 0);

      // reset cutting a kernel write and a SCORES packet in mid-readout
      trigger(4'b0111, 16, 30, cycle_now() + 30, -1, rd);
      wait_rounds(rd, 3);
      void'(push_beat(beat_kernel_head(3, 7), 1'b0));
      number = push_beat(~kernel_mirror[3][7][63:0], 1'b0);
      wait_taken(number, accepted);
      waited = 0;
      while (!(cur_count >= 2 && cur_beat[0][63:56] == PKT_SCORES) && waited < 400) begin
        @(posedge core_clk);
        #(0.01 * period);
        waited++;
      end
      if (!(cur_count >= 2 && cur_beat[0][63:56] == PKT_SCORES))
        fail("bench scenario: no SCORES packet part-way out");
      dec_mode = 1;
      at_offset(0.4);
      if (seq_ready !== 1'b1 || dec_valid !== 1'b1)
        fail("bench scenario: seq_ready and dec_valid should be high when the reset comes");
      core_reset_on();
      if (cut_beats < 2)
        fail("bench scenario: the reset should cut a decoder packet");
      wait_cycles(6);
      dec_mode = 0;
      at_offset(0.55);
      core_reset_off();
      void'(push_beat(beat_nop(), 1'b1));
      check_reg(4, 8'h00, ID_VALUE, '1, "ID read right after the NOP");
      if (term_expect != 0)
        fail("no TERMINATOR and MARKER after the reset");
      check_kernel(3, 7);
      for (int l = 0; l < 3; l++) begin
        check_history(l, 0);
        check_history(l, 1);
      end
      check_reg(0, 8'h11, 0, '1, "centroid readback copy after core reset");
      check_top_status();
      check_reg(4, 8'h02, 0, 32'hf, "BUSY after core reset");
      check_reg(4, 8'h03, 0, 32'hff, "ROUND after core reset");
      for (int l = 0; l < LANES; l++) begin
        check_reg(4, 8'h10 + l, 0, 32'hf, "DELAY after core reset");
        check_reg(l, 8'h00, 0, 32'hc, "lane STATUS sticky bits after core reset");
        check_reg(l, 8'h01, 0, 32'h0fff_0fff, "FIRST_SAMPLE after core reset");
        check_centroids(l);
        check_tone_config(l);
        check_acc(l);
      end
      learn_all();
      check_readout(rd);

      // reset between packets; references and counts start afresh
      drain();
      at_offset(0.3);
      core_reset_on();
      wait_cycles(5);
      at_offset(0.7);
      core_reset_off();
      void'(push_beat(beat_nop(), 1'b1));
      for (int l = 0; l < LANES; l++)
        load_config(SCN_SHORT, l);
      learn_all();
      trigger(4'hf, 16, 8, cycle_now() + 30, SCN_SHORT, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      for (int l = 0; l < LANES; l++)
        check_first_sample(rd, l);
      expect_counts(rd_first[rd], 32'h0101_0101);

      // outcome_valid and dec_valid fall in the cycle the reset comes
      dec_mode = 1;
      trigger(4'hf, 16, 10, cycle_now() + 30, -1, rd);
      wait_rounds(rd, 1);
      round2 = round_edge[rd_first[rd]] + 2 * 16;
      wait_edge(round2);
      #(0.3 * period);
      if (outcome_valid !== 1'b1 || dec_valid !== 1'b1)
        fail("bench scenario: outcome_valid and dec_valid should be high when the reset comes");
      core_reset_on();
      wait_cycles(4);
      dec_mode = 0;

      // without a NOP the first packet after the reset is lost
      at_offset(0.6);
      core_reset_off();
      void'(push_beat(beat_reg_write(4, 8'h10, 5), 1'b1));
      check_reg(4, 8'h10, 0, 32'hf, "DELAY0 written by the first packet after reset");
      learn_all();
      check_readout(rd);

      // reset inside a sequencer packet, stray beats before the NOP
      void'(push_beat(beat_kernel_head(2, 9), 1'b0));
      number = push_beat(64'h0123_4567_89ab_cdef, 1'b0);
      wait_taken(number, accepted);
      at_offset(0.45);
      core_reset_on();
      wait_cycles(3);
      at_offset(0.5);
      core_reset_off();
      void'(push_beat(64'h0000_0000_0000_0001, 1'b0));
      void'(push_beat(beat_trigger(4'hf, 16, 1), 1'b0));
      void'(push_beat(beat_nop(), 1'b1));
      check_reg(4, 8'h00, ID_VALUE, '1, "ID read after stray beats and the NOP");
      check_reg(4, 8'h02, 0, 32'hf, "BUSY after a discarded trigger");
      check_kernel(2, 9);
      learn_all();

      // skewed release of core and converter resets, a trigger in the first cycle after a converter release
      at_offset(0.3);
      adc_reset_on(1);
      wait_cycles(3);
      at_offset(0.4);
      core_reset_on();
      wait_cycles(4);
      at_offset(0.2);
      adc_reset_off(1);
      wait_cycles(5);
      at_offset(0.6);
      core_reset_off();
      void'(push_beat(beat_nop(), 1'b1));
      at_offset(0.1);
      adc_reset_on(2);
      for (int l = 0; l < LANES; l++)
        load_config(SCN_WORKLOAD, l);
      learn_alignment(0);
      learn_alignment(1);
      learn_alignment(3);
      wait_cycles(10);
      at_offset(0.45);
      adc_reset_off(2);
      trigger(4'b0111, 32, 6, -1, -1, rd);
      wait_rounds(rd, 1);
      learn_alignment(2);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_marks(rd, 0, -1, -1);
      expect_marks(rd, 1, -1, -1);
      expect_marks(rd, 2, 0, 0);
      for (int l = 0; l < LANES; l++)
        check_lane_status(l);
      check_centroids(2);

      // A trigger right after a core reset, while lane 0's converter reset is still held, integrates while the
      // read side waits. Those windows must be marked, their lane shown in the events and not tracked.
      drain();
      at_offset(0.3);
      adc_reset_on(0);
      wait_cycles(2);
      at_offset(0.4);
      core_reset_on();
      wait_cycles(4);
      at_offset(0.6);
      core_reset_off();
      void'(push_beat(beat_nop(), 1'b1));
      queue_config(SCN_SHORT, 0);
      trigger(4'b0001, 32, 6, -1, -1, rd);
      first = rd_T[rd] + 5;
      wait_edge(first + 32 + 3);
      #(0.6 * period);
      adc_reset_off(0);
      learn_alignment(0);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_marks(rd, 0, 0, 1);
      expect_counts(rd_first[rd], 32'h0000_0000);
      expect_counts(rd_first[rd] + 2, 32'h0000_0003);
      if (event_head[rd_first[rd]][7:4] !== 4'b0001 || event_head[rd_first[rd] + 2][7:4] !== 4'b0000)
        fail("EVENT marked-lanes field of lane 0 around its converter reset is wrong");
      check_centroids(0);
      check_lane_status(0);
      clear_lane_status(0);
      finish_checks();
    endtask

    // core reset released just after an even (parity 0) or odd core edge, then the NOP and fresh tone settings
    static task core_pulse(int parity);
      drain();
      at_offset(0.3);
      core_reset_on();
      wait_cycles(5);
      if ((cycle_now() + 1) % 2 != parity)
        wait_cycles(1);
      at_offset(0.6);
      core_reset_off();
      void'(push_beat(beat_nop(), 1'b1));
      for (int l = 0; l < LANES; l++)
        queue_config(SCN_SHORT, l);
      for (int l = 0; l < LANES; l++)
        if (hold[l] == 0)
          learn_alignment(l);
    endtask

    static task adc_pulse(int lane, int parity);
      at_offset(0.3);
      adc_reset_on(lane);
      wait_cycles(12);
      if ((cycle_now() + 1) % 2 != parity)
        wait_cycles(1);
      at_offset(0.6);
      adc_reset_off(lane);
      learn_alignment(lane);
    endtask

    // Converter reset pulse of a given width in ns: between a core edge and the lane's next converter edge
    // touching neither, across that converter edge, or across that core edge
    static task adc_short_pulse(int lane, real width, int place);
      real converter_edge;
      real core_edge;
      real start;
      converter_edge = adc_t[lane][adc_count[lane] - 1] + 2.0 * period;
      while (converter_edge < $realtime + 2.0 * period)
        converter_edge = converter_edge + 2.0 * period;
      core_edge = edge_time(edge_after(converter_edge) - 1);
      if (converter_edge - core_edge < width + 0.1 * period)
        fail($sformatf("bench scenario: lane %0d has no room for a %0.3f ns pulse before its converter edge", lane,
                       width));
      case (place)
        PULSE_BETWEEN: start = core_edge + 0.5 * (converter_edge - core_edge - width);
        PULSE_ON_CONVERTER: start = converter_edge - 0.5 * width;
        default: start = core_edge - 0.5 * width;
      endcase
      #(start - $realtime);
      adc_reset_on(lane);
      #(width);
      adc_reset_off(lane);
    endtask

    // The converter clocks of the lanes in the mask stop before a core reset and start again after its release,
    // with their phase unchanged and their first edge no earlier than the given number of cycles after the first
    // core edge that follows the release, or never for a negative number. A converter reset first leaves each
    // write pointer about eight words from 0, so a read side that started on the pointer from before the stop
    // would find a fill outside 1 to 3 and flag it. A stopped lane stays held, its windows lacking samples, until
    // clock_returned sees its clock again. The other lanes are aligned afresh.
    static task stopped_core_reset(logic [LANES-1:0] lanes, real restart);
      real stop_time [LANES];
      real slip [LANES];
      bit stopped [LANES];
      int next;
      int assert_edge;
      real start_time;
      drain();
      at_offset(0.3);
      for (int l = 0; l < LANES; l++)
        if (lanes[l])
          adc_reset_on(l);
      wait_cycles(6);
      at_offset(0.6);
      assert_edge = 0;
      for (int l = 0; l < LANES; l++) begin
        stopped[l] = !lanes[l];
        if (lanes[l]) begin
          adc_reset_off(l);
          clock_stop_word[l] = adc_count[l] + 11;
          stop_time[l] = adc_t[l][adc_count[l] - 1] + 2.0 * period * (clock_stop_word[l] - adc_count[l] + 1);
          if (edge_after(stop_time[l]) + 6 > assert_edge)
            assert_edge = edge_after(stop_time[l]) + 6;
        end
      end

      // plan the core reset, then stop each clock after its stop edge in time order
      start_time = edge_time(assert_edge + 5) + restart * period;
      for (int l = 0; l < LANES; l++)
        if (lanes[l] && restart < 0.0)
          slip[l] = 1.0e6 * period;
        else if (lanes[l])
          slip[l] = 2.0 * period * $ceil((start_time - stop_time[l] - 2.0 * period) / (2.0 * period));
      for (int i = 0; i < $countones(lanes); i++) begin
        next = -1;
        for (int l = 0; l < LANES; l++)
          if (!stopped[l] && (next < 0 || stop_time[l] < stop_time[next]))
            next = l;
        wait (adc_count[next] > clock_stop_word[next]);
        adc_slip[next] = slip[next];
        stopped[next] = 1'b1;
      end

      wait_edge(assert_edge);
      #(0.3 * period);
      core_reset_on();
      for (int l = 0; l < LANES; l++)
        if (lanes[l])
          lane_hold(l, $realtime);
      wait_edge(assert_edge + 4);
      #(0.6 * period);
      core_reset_off();
      void'(push_beat(beat_nop(), 1'b1));
      for (int l = 0; l < LANES; l++)
        queue_config(SCN_SHORT, l);
      for (int l = 0; l < LANES; l++)
        if (lanes[l] && adc_count[l] != clock_stop_word[l] + 1)
          fail($sformatf("bench scenario: lane %0d's converter clock ran during the core reset", l));
      for (int l = 0; l < LANES; l++)
        if (!lanes[l]) begin
          learn_alignment(l);
          check_lane_status(l);
        end
    endtask

    // The write side of a stopped lane is reset when its clock starts again, through the core side's request,
    // which crosses a synchronizer on that clock first. The bench therefore counts the release three converter
    // edges after the return. Then the read side must come back with no fill error.
    static task clock_returned(int lane);
      wait (adc_count[lane] > clock_stop_word[lane] + 4);
      lane_release(lane, $realtime);
      learn_alignment(lane);
      check_lane_status(lane);
    endtask

    // A lane whose converter clock is still stopped after a core reset: its read side still waits, with no fill
    // error
    static task check_clock_waiting(int lane);
      if (adc_count[lane] != clock_stop_word[lane] + 1)
        fail($sformatf("bench scenario: lane %0d's converter clock came back too early", lane));
      check_reg(lane, 8'h00, 32'h0000_0000, 32'h0000_0006, "STATUS of a lane whose converter clock is stopped");
    endtask

    // two windows on every lane, their first sample pairs and the lanes' STATUS
    static task aligned_readout();
      int rd;
      trigger(4'hf, 16, 2, cycle_now() + 30, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      for (int l = 0; l < LANES; l++) begin
        expect_marks(rd, l, -1, -1);
        check_first_sample(rd, l);
        check_lane_status(l);
        clear_lane_status(l);
      end
    endtask

    static task quick_readout();
      int rd;
      trigger(4'hf, 16, 2, cycle_now() + 30, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      for (int l = 0; l < LANES; l++)
        check_first_sample(rd, l);
    endtask

    static task test_reset_order();
      power_up(0);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 16);
        load_config(SCN_SHORT, l);
      end

      // a converter reset of lane 0 alone while idle, then core resets
      quick_readout();
      at_offset(0.3);
      adc_reset_on(0);
      wait_cycles(20);
      at_offset(0.6);
      adc_reset_off(0);
      learn_all();
      quick_readout();
      for (int trial = 0; trial < 4; trial++) begin
        drain();
        at_offset(0.3);
        core_reset_on();
        wait_cycles(4 + trial % 2);
        at_offset(0.6);
        core_reset_off();
        void'(push_beat(beat_nop(), 1'b1));
        for (int l = 0; l < LANES; l++)
          queue_config(SCN_SHORT, l);
        learn_all();
        quick_readout();
      end
      aligned_readout();

      // core resets alone, released at both parities against the converter clocks
      for (int parity = 0; parity < 2; parity++) begin
        core_pulse(parity);
        aligned_readout();
      end

      // a converter reset alone, then core resets at both parities; no lane may keep a trace of it
      for (int lane = 0; lane < LANES; lane += 2)
        for (int adc_parity = 0; adc_parity < 2; adc_parity++) begin
          adc_pulse(lane, adc_parity);
          aligned_readout();
          for (int parity = 0; parity < 4; parity++) begin
            core_pulse(parity % 2);
            aligned_readout();
          end
        end

      // converter resets held across a core release and released after it in the order 3, 1
      at_offset(0.3);
      adc_reset_on(1);
      adc_reset_on(3);
      core_pulse(1);
      at_offset(0.2);
      adc_reset_off(3);
      wait_cycles(3);
      at_offset(0.7);
      adc_reset_off(1);
      learn_alignment(3);
      learn_alignment(1);
      aligned_readout();

      // converter clocks stopped across a core reset, started again 9 to 11 cycles after the release
      stopped_core_reset(4'hf, 9.0);
      for (int l = 0; l < LANES; l++)
        clock_returned(l);
      aligned_readout();

      // all converter resets released before the core reset, in the order 2, 0, 3, 1
      at_offset(0.3);
      for (int l = 0; l < LANES; l++)
        adc_reset_on(l);
      wait_cycles(2);
      at_offset(0.4);
      core_reset_on();
      for (int i = 0; i < LANES; i++) begin
        at_offset(0.25 + 0.15 * i);
        adc_reset_off((2 + 3 * i) % LANES);
      end
      wait_cycles(2);
      at_offset(0.6);
      core_reset_off();
      void'(push_beat(beat_nop(), 1'b1));
      for (int l = 0; l < LANES; l++)
        queue_config(SCN_SHORT, l);
      learn_all();
      aligned_readout();
      finish_checks();
    endtask

    static task test_adc_reset();
      int rd;
      int first;
      int stop_word;
      int stop_edge;
      int plan;
      real widths [4];
      int places [4];
      power_up(0);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 32);
        load_config(SCN_WORKLOAD, l);
      end
      set_delays(0, 1, 2, 3);

      // lane 0: reset inside window 3, released so that window 4 only refills
      trigger(4'hf, 32, 10, cycle_now() + 30, -1, rd);
      first = rd_T[rd] + 5 + delay_mirror[0];
      wait_edge(first + 3 * 32 + 6);
      #(0.3 * period);
      adc_reset_on(0);
      wait_edge(first + 4 * 32 - 3);
      #(0.6 * period);
      adc_reset_off(0);
      check_tone_config(0);
      learn_alignment(0);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_marks(rd, 0, 3, 4);
      for (int l = 1; l < LANES; l++)
        expect_marks(rd, l, -1, -1);
      check_centroids(0);
      check_tone_config(0);
      for (int l = 0; l < LANES; l++) begin
        check_lane_status(l);
        clear_lane_status(l);
      end

      // lane 1: a long reset, whole windows without samples
      trigger(4'hf, 32, 12, cycle_now() + 30, -1, rd);
      first = rd_T[rd] + 5 + delay_mirror[1];
      wait_edge(first + 2 * 32 + 10);
      #(0.3 * period);
      adc_reset_on(1);
      wait_edge(first + 6 * 32 - 3);
      #(0.6 * period);
      adc_reset_off(1);
      check_tone_config(1);
      learn_alignment(1);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_marks(rd, 1, 2, 6);
      expect_marks(rd, 0, -1, -1);
      check_centroids(1);
      for (int l = 0; l < LANES; l++) begin
        check_lane_status(l);
        clear_lane_status(l);
      end

      // lane 2: a readout triggered in the first cycle after the release
      set_delays(0, 0, 0, 0);
      at_offset(0.3);
      adc_reset_on(2);
      wait_cycles(16);
      at_offset(0.45);
      adc_reset_off(2);
      trigger(4'hf, 32, 6, -1, -1, rd);
      if (rd >= 0 && rd_T[rd] != edge_after(release_time[2]))
        fail("bench scenario: trigger not taken in the first cycle after the release");
      wait_rounds(rd, 1);
      learn_alignment(2);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_marks(rd, 2, 0, 0);
      expect_marks(rd, 3, -1, -1);
      check_centroids(2);
      for (int l = 0; l < LANES; l++) begin
        check_lane_status(l);
        clear_lane_status(l);
      end

      // all four inside window 2, released in the order 3, 1, 0, 2
      trigger(4'hf, 32, 10, cycle_now() + 30, -1, rd);
      first = rd_T[rd] + 5;
      wait_edge(first + 2 * 32 + 12);
      #(0.3 * period);
      for (int l = 0; l < LANES; l++)
        adc_reset_on(l);
      wait_edge(first + 3 * 32 - 7);
      #(0.6 * period);
      adc_reset_off(3);
      #(3.0 * period);
      adc_reset_off(1);
      #(3.0 * period);
      adc_reset_off(0);
      #(3.0 * period);
      adc_reset_off(2);
      wait_edge(first + 3 * 32 + 30);
      learn_all();
      wait_readout(rd);
      drain();
      check_readout(rd);
      for (int l = 0; l < LANES; l++) begin
        expect_marks(rd, l, 2, 3);
        check_centroids(l);
        check_lane_status(l);
        clear_lane_status(l);
      end

      // Short converter reset pulses on lane 3 in windows 1, 4, 7 and 10 of a readout. Lane 3's converter
      // edges come 0.56 ns after a core edge, and the first two pulses end in that gap, so the next edge after
      // them is a converter edge. STATUS is read only once the read side has restarted, because until then it
      // may still show the state from before the pulse.
      widths = '{0.1, 0.2, 0.2, 0.1};
      places = '{PULSE_BETWEEN, PULSE_BETWEEN, PULSE_ON_CONVERTER, PULSE_ON_CORE};
      trigger(4'hf, 32, 12, cycle_now() + 30, -1, rd);
      first = rd_T[rd] + 5;
      for (int pulse = 0; pulse < 4; pulse++) begin
        wait_edge(first + (1 + 3 * pulse) * 32 + 4);
        adc_short_pulse(3, widths[pulse], places[pulse]);
        if (pulse == 0)
          check_tone_config(3);
        wait_cycles(24);
        learn_alignment(3);
      end
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_mark_set(rd, 3, 64'b0100_1001_0010);
      for (int l = 0; l < 3; l++)
        expect_marks(rd, l, -1, -1);
      for (int pulse = 0; pulse < 4; pulse++)
        expect_counts(rd_first[rd] + 3 * pulse + 2, 32'h0201_0101);
      for (int l = 0; l < LANES; l++) begin
        check_centroids(l);
        check_first_sample(rd, l);
        check_reg(4, 8'h10 + l, delay_mirror[l], 32'hf, "DELAY after converter reset pulses");
        check_lane_status(l);
        clear_lane_status(l);
      end
      check_tone_config(3);
      check_acc(3);

      // The same short pulse between a core edge and the next converter edge on lanes 0 to 2, in windows 1, 3
      // and 5. Lanes 0 and 2 have their converter edges only 62.5 ps after a core edge, so they move to lane 3's
      // phase first, and a converter reset then starts their read sides on it.
      adc_slip[0] = 0.5 * period;
      adc_slip[2] = 0.5 * period;
      wait_cycles(8);
      adc_pulse(0, 0);
      adc_pulse(2, 0);
      trigger(4'hf, 32, 7, cycle_now() + 30, -1, rd);
      first = rd_T[rd] + 5;
      for (int l = 0; l < 3; l++) begin
        wait_edge(first + (1 + 2 * l) * 32 + 4);
        adc_short_pulse(l, 0.1, PULSE_BETWEEN);
        wait_cycles(24);
        learn_alignment(l);
      end
      wait_readout(rd);
      drain();
      check_readout(rd);
      for (int l = 0; l < 3; l++)
        expect_marks(rd, l, 1 + 2 * l, 1 + 2 * l);
      expect_marks(rd, 3, -1, -1);
      for (int l = 0; l < LANES; l++) begin
        check_centroids(l);
        check_first_sample(rd, l);
        check_lane_status(l);
        clear_lane_status(l);
      end

      // lane 1 loses three converter words while idle: fill error and a restart
      at_offset(0.2);
      lane_hold(1, $realtime);
      fill_error_expected[1] = 1'b1;
      adc_slip[1] = 6.0 * period;
      wait_cycles(40);
      lane_release(1, $realtime);
      wait_cycles(40);
      learn_alignment(1);
      check_lane_status(1);
      clear_lane_status(1);
      trigger(4'b0010, 32, 4, cycle_now() + 30, -1, rd);
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_marks(rd, 1, -1, -1);
      check_first_sample(rd, 1);
      check_lane_status(1);
      clear_lane_status(1);

      // Lane 0's converter clock stops low and comes back only after the readout has ended, so its FIFO runs
      // empty. Every window with a cycle after the last pair of the last word written before the stop must be
      // marked, and the reads at a fill of 0 set the fill error bit. The trigger is placed so that the last
      // cycle of window 3 is the only one of that window without a pair. That cycle would hold the first pair
      // of a word whose second pair falls in window 4.
      plan = cycle_now() + 30;
      if (modulo(plan + 5 + delay_mirror[0] + 4 * 32 - 3 - current_base(0), 2) != 0)
        plan++;
      trigger(4'hf, 32, 8, plan, -1, rd);
      first = rd_T[rd] + 5 + delay_mirror[0];
      stop_word = (first + 4 * 32 - 3 - current_base(0)) / 2;
      // A word is written on the converter edge after the one that captures it, so the clock stops after
      // that edge. It is held low for 120 converter periods, so the phase is the same when it returns.
      wait (adc_count[0] > stop_word + 1);
      adc_slip[0] = 240.0 * period;
      stop_edge = capture_edge(0, stop_word) + 5 + late_bit[0];
      if (stop_edge != first + 4 * 32 - 2)
        fail($sformatf("bench scenario: the last pair before the clock stop is at edge %0d, not %0d", stop_edge,
                       first + 4 * 32 - 2));
      valid_to[0][valid_count[0] - 1] = stop_edge;
      aligned[0] = 1'b0;
      lack_from[0][lack_count[0]] = stop_edge + 1;
      lack_to[0][lack_count[0]] = NEVER;
      lack_spanned[0][lack_count[0]] = 1'b0;
      lack_count[0]++;
      fill_error_possible[0] = 1'b1;
      fill_error_expected[0] = 1'b1;

      // The read side of a busy lane keeps its schedule through the reads at a fill of 0, so STATUS shows it
      // running with the same late bit, next to the fill error.
      wait_edge(stop_edge + 16);
      check_reg(0, 8'h00, {29'd0, 2'b11, 1'(late_bit[0])}, 32'h7, "STATUS of a busy lane whose FIFO ran empty");
      wait_readout(rd);
      drain();
      check_readout(rd);
      expect_marks(rd, 0, 3, 7);
      for (int l = 1; l < LANES; l++)
        expect_marks(rd, l, -1, -1);
      for (int l = 0; l < LANES; l++)
        check_lane_status(l);
      if (adc_count[0] != stop_word + 2)
        fail("bench scenario: lane 0's converter clock came back before its readout ended");

      // a converter reset centres the FIFO again once the clock runs
      wait (adc_count[0] > stop_word + 5);
      lack_to[0][lack_count[0] - 1] = cycle_now() + 2;
      adc_pulse(0, 0);
      clear_lane_status(0);
      aligned_readout();
      check_centroids(0);
      finish_checks();
    endtask

    static task test_clock_stop();
      int rd;
      power_up(0);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 16);
        load_config(SCN_SHORT, l);
      end
      aligned_readout();

      // one lane's clock back 12 and 18 cycles after the core release
      stopped_core_reset(4'b0010, 12.0);
      clock_returned(1);
      aligned_readout();
      stopped_core_reset(4'b0100, 18.0);
      clock_returned(2);
      aligned_readout();

      // Lane 3's clock comes back 200 cycles after the release. A readout on every lane before that has every
      // window of lane 3 marked, and the other lanes exact.
      stopped_core_reset(4'b1000, 200.0);
      check_clock_waiting(3);
      trigger(4'hf, 16, 2, cycle_now() + 4, -1, rd);
      wait_readout(rd);
      check_clock_waiting(3);
      drain();
      check_readout(rd);
      expect_marks(rd, 3, 0, 1);
      for (int l = 0; l < 3; l++) begin
        expect_marks(rd, l, -1, -1);
        check_first_sample(rd, l);
        check_lane_status(l);
      end
      check_centroids(3);
      clock_returned(3);
      clear_lane_status(3);
      aligned_readout();
      check_centroids(3);

      // A second core reset released 5 to 8 cycles after the first, while the first one's handshake is still under
      // way, must leave every FIFO whole
      for (int trial = 0; trial < 8; trial++) begin
        drain();
        at_offset(0.3);
        core_reset_on();
        wait_cycles(1 + trial % 2);
        at_offset(0.6);
        core_reset_off();
        wait_cycles(5 + trial / 2);
        at_offset(0.3);
        core_reset_on();
        wait_cycles(1);
        at_offset(0.6);
        core_reset_off();
        void'(push_beat(beat_nop(), 1'b1));
        for (int l = 0; l < LANES; l++)
          queue_config(SCN_SHORT, l);
        learn_all();
        aligned_readout();
      end

      // Lane 0's clock stops for good. Every lane runs two readouts, and lane 0's windows are all marked.
      stopped_core_reset(4'b0001, -1.0);
      for (int trial = 0; trial < 2; trial++) begin
        trigger(4'hf, 16, 3, cycle_now() + 30, -1, rd);
        wait_readout(rd);
        drain();
        check_readout(rd);
        expect_marks(rd, 0, 0, 2);
        for (int l = 1; l < LANES; l++) begin
          expect_marks(rd, l, -1, -1);
          check_first_sample(rd, l);
          check_lane_status(l);
          clear_lane_status(l);
        end
        check_clock_waiting(0);
        check_lane_status(0);
        clear_lane_status(0);
      end
      check_centroids(0);
      finish_checks();
    endtask

    // reads against the release edge of the readback place

    static function string read_kind_name(int kind);
      case (kind)
        0: return "top REG_READ";
        1: return "lane REG_READ";
        2: return "KERNEL_READ";
        default: return "HISTORY_READ";
      endcase
    endfunction

    static function int read_unit(int kind, int lane);
      return kind == 0 ? 4 : lane;
    endfunction

    static function logic [7:0] read_opcode(int kind);
      case (kind)
        0, 1: return OP_REG_READ;
        2: return OP_KERNEL_READ;
        default: return OP_HISTORY_READ;
      endcase
    endfunction

    // ID, C0_I of one tone, a kernel word written for the run, a history word of the probe readout
    static function logic [7:0] read_address(int kind, int lane);
      case (kind)
        0: return 8'h00;
        1: return 8'(8'h10 + 8 * (lane % TONES));
        2: return EDGE_KERNEL_WORD;
        default: return 8'(edge_history[lane]);
      endcase
    endfunction

    static function logic [63:0] read_beat(int kind, int lane);
      case (kind)
        0, 1: return beat_reg_read(read_unit(kind, lane), read_address(kind, lane));
        2: return beat_kernel_read(lane, read_address(kind, lane));
        default: return beat_history_read(lane, read_address(kind, lane));
      endcase
    endfunction

    static function logic [127:0] read_contents(int kind, int lane);
      case (kind)
        0: return {96'd0, ID_VALUE};
        1: return {96'd0, centroid[lane][lane % TONES][0]};
        2: return kernel_mirror[lane][EDGE_KERNEL_WORD];
        default: return {64'd0, history_mirror[lane][edge_history[lane]]};
      endcase
    endfunction

    static function void edge_fail(string where, string differ);
      errors++;
      $display("BENCH FAIL readback_edge: %s: %s", where, differ.substr(2, differ.len() - 1));
      if (errors >= 30)
        finish_run();
    endfunction

    // ROUND advances at the edge that raises outcome_valid. A read formed at that edge still returns the
    // old index and one formed an edge later the new one, so these two reads fail if reads are not formed
    // FORM_LATENCY edges after they are accepted.
    static task edge_latency_probe(int rd);
      int first;
      int serial;
      int plan;
      int number;
      int accepted;
      int round_of [2];
      int formed [2];
      logic [31:0] value [2];
      logic [7:0] want;
      string where;
      wait_rounds(rd, 1);
      first = round_edge[rd_first[rd]];
      for (int i = 0; i < 2; i++) begin
        round_of[i] = 1 + 2 * i;
        formed[i] = first + rd_len[rd] * round_of[i] + i;
        plan = formed[i] - FORM_LATENCY;
        wait_edge(plan - 1);
        number = push_beat(beat_reg_read(4, 8'h03), 1'b1);
        wait_taken(number, accepted);
        if (accepted != plan)
          fail($sformatf("ROUND read planned for edge %0d was taken at %0d", plan, accepted));
        wait_readback();
        value[i] = 32'(take_readback(OP_REG_READ, 4, 8'h03));
      end
      wait_readout(rd);
      drain();
      check_readout(rd);
      for (int i = 0; i < 2; i++) begin
        serial = rd_first[rd] + round_of[i];
        if (round_edge[serial] != formed[i] - i)
          fail($sformatf("round %0d formed at edge %0d, not at the planned %0d", round_of[i], round_edge[serial],
                         formed[i] - i));
        want = round_index[serial] + 8'(i);
        where = $sformatf("ROUND read formed %0d edges after round %0d (edge %0d)", i, round_of[i], formed[i]);
        if (value[i][7:0] !== want)
          edge_fail(where, $sformatf("; returned %h, %h expected, so reads are not formed %0d edges after acceptance",
                                     value[i][7:0], want, FORM_LATENCY));
      end
    endtask

    // An earlier READBACK waits at the port while dec_ready is low, and dec_ready then lets its last beat go
    // at edge X. The read under test is accepted so that its packet forms at X + offset.
    static task edge_case(int kind, int lane, int offset, bit toggle);
      string where;
      string differ;
      int last_edge;
      int plan;
      int number;
      int accepted;
      int unit;
      packet_t p;
      logic [63:0] holder_head;
      logic [63:0] head;
      logic [63:0] error_beat;
      logic [127:0] want;
      logic [31:0] rejects;
      logic [31:0] status;
      unit = read_unit(kind, lane);
      if (toggle)
        where = "toggling";
      else
        where = "high";
      where = $sformatf("%s of unit %0d formed at X+%0d, dec_ready %s", read_kind_name(kind), unit, offset, where);
      differ = "";
      holder_head = {PKT_READBACK, OP_REG_READ, 8'h03, 5'd0, 3'd4, 32'd0};

      // earlier READBACK held at the port
      dec_mode = 1;
      wait_cycles(2);
      readback_done_log.delete();
      send_beat(beat_reg_read(4, 8'h03), 1'b1);
      wait_cycles(12);
      if (dec_valid !== 1'b1 || shown_data !== holder_head)
        differ = {differ, "; the earlier READBACK was not waiting at the port"};

      // release at X, read formed at X + offset
      last_edge = cycle_now() + 6;
      ready_from = toggle ? last_edge - 2 : last_edge - 1;
      ready_steady = toggle ? last_edge + 40 : last_edge - 1;
      dec_mode = 3;
      plan = last_edge + offset - FORM_LATENCY;
      wait_edge(plan - 1);
      number = push_beat(read_beat(kind, lane), 1'b1);
      wait_taken(number, accepted);
      if (accepted != plan)
        differ = {differ, $sformatf("; read accepted at edge %0d, not %0d", accepted, plan)};
      wait (cycle_count >= last_edge + 48);
      drain();

      // X as planned
      if (readback_done_log.size() == 0 || rx_readback.size() == 0)
        differ = {differ, "; the earlier READBACK never left"};
      else begin
        if (readback_done_log[0] != last_edge)
          differ = {differ, $sformatf("; the earlier READBACK's last beat left at edge %0d, not at X = %0d",
                                      readback_done_log[0], last_edge)};
        p = rx_readback.pop_front();
        if (p.beat[0] !== holder_head || p.count != 2 || p.beat[1][7:0] !== 8'(round_model))
          differ = {differ, $sformatf("; the earlier READBACK is %h %h with %0d beats", p.beat[0], p.beat[1],
                                      p.count)};
      end

      // the read's own packet
      head = {PKT_READBACK, read_opcode(kind), read_address(kind, lane), 5'd0, 3'(unit), 32'd0};
      want = read_contents(kind, lane);
      error_beat = {PKT_ERROR, ERR_READBACK_FULL, 13'd0, 3'(unit), 24'd0, read_opcode(kind)};
      if (offset == 0) begin
        if (rx_errors.size() != 1)
          differ = {differ, $sformatf("; %0d ERROR packets, one %h expected", rx_errors.size(), error_beat)};
        else if (rx_errors[0].beat[0] !== error_beat || rx_errors[0].count != 1)
          differ = {differ, $sformatf("; ERROR %h, %h expected", rx_errors[0].beat[0], error_beat)};
        if (rx_readback.size() != 0)
          differ = {differ, $sformatf("; READBACK %h followed the rejected read", rx_readback[0].beat[0])};
      end else begin
        if (rx_errors.size() != 0)
          differ = {differ, $sformatf("; ERROR %h where the read should be served", rx_errors[0].beat[0])};
        if (rx_readback.size() != 1)
          differ = {differ, $sformatf("; %0d READBACK packets for the read, one expected", rx_readback.size())};
        else begin
          p = rx_readback[0];
          if (p.beat[0] !== head || p.count != (kind == 2 ? 3 : 2))
            differ = {differ, $sformatf("; READBACK header %h with %0d beats, %h expected", p.beat[0], p.count,
                                        head)};
          else if (p.beat[1] !== want[63:0] || (kind == 2 && p.beat[2] !== want[127:64]))
            differ = {differ, $sformatf("; READBACK data %h %h, %h expected", p.beat[2], p.beat[1], want)};
        end
      end
      rx_errors.delete();
      rx_readback.delete();
      rx_error_count = 0;
      rx_readback_count = 0;

      // sticky bit 2 and READBACK_REJECTS, cleared for the next case
      reg_read(4, 8'h07, rejects);
      reg_read(4, 8'h01, status);
      if (rejects[15:0] !== 16'(offset == 0))
        differ = {differ, $sformatf("; READBACK_REJECTS %0d, %0d expected", rejects[15:0], offset == 0)};
      if (status[7:0] !== (offset == 0 ? 8'h04 : 8'h00))
        differ = {differ, $sformatf("; STATUS %h, %h expected", status[7:0], offset == 0 ? 8'h04 : 8'h00)};
      reg_write(4, 8'h01, 32'hff);
      reg_write(4, 8'h07, 0);
      if (differ != "")
        edge_fail(where, differ);
    endtask

    static task test_readback_edge();
      int rd;
      int number;
      int accepted;
      logic [127:0] word;
      power_up(0);
      for (int l = 0; l < LANES; l++) begin
        load_kernel(l, 0, 16);
        load_config(SCN_SHORT, l);
      end

      // formation edge of a read, and history words to read back
      trigger(4'hf, 16, 4, cycle_now() + 30, SCN_SHORT, rd);
      edge_latency_probe(rd);
      for (int l = 0; l < LANES; l++) begin
        edge_history[l] = (rd_round0[rd] + l) % 256;
        if (!history_known[l][edge_history[l]])
          fail($sformatf("bench scenario: history %0d of lane %0d is not known", edge_history[l], l));
      end

      // kernel words to read back
      for (int l = 0; l < LANES; l++) begin
        word = {32'h8bad_f00d ^ 32'(l), 32'h1357_9bdf + 32'(l), 32'h2468_ace0 - 32'(l), 32'hfedc_ba98 ^ 32'(l << 8)};
        number = queue_kernel_write(l, EDGE_KERNEL_WORD, word);
      end
      wait_taken(number, accepted);
      reg_write(4, 8'h01, 32'hff);
      reg_write(4, 8'h07, 0);

      // every kind at X, X + 1 and X + 2, with dec_ready high and then toggling
      for (int toggle = 0; toggle < 2; toggle++)
        for (int kind = 0; kind < 4; kind++)
          for (int offset = 0; offset < 3; offset++)
            edge_case(kind, (kind + offset + 2 * toggle) % LANES, offset, toggle[0]);
      finish_checks();
    endtask

    // one process per run keeps each coroutine small
    static task end_test();
      $display("run %s: %0.1f ns simulated, %0d decoder packets, %0d windows checked exactly and %0d marked, %s",
               test_name, $realtime, packets_seen, windows_exact, windows_marked,
               $sformatf("%0d events (%0d with marked lanes) and %0d score packets checked", events_checked,
                         marked_events, scores_checked));
      $display("run %s: %0d core reset releases, seq_ready and dec_valid rose at edges %0d to %0d after them",
               test_name, rises_seen, rise_low, rise_high);
      finish_run();
    endtask

  endclass

  always @(posedge core_clk)
    cycle_count = bench::cycle_now();

  // The bus holds each word only in its stated window, from 0.9 ns after the launching edge to 0.2 ns
  // after the capturing one, and carries the inverted word in between.
  for (genvar g = 0; g < LANES; g++) begin : g_converter
    always @(posedge adc_clk[g]) begin
      if (adc_count[g] < WORDS_MAX)
        adc_t[g][adc_count[g]] = $realtime;
      adc_count[g] = adc_count[g] + 1;
      #(0.2 * period);
      adc_data[g] = ~adc_data[g];
      #(0.7 * period);
      adc_data[g] = bench::next_word(g);
    end

    // The low phase carries any requested slip, so a phase change moves every later edge.
    initial begin
      real slip;
      wait (clocks_go);
      #(period / 2.0 + adc_phase[g]);
      forever begin
        adc_clk[g] = 1'b1;
        #(period);
        adc_clk[g] = 1'b0;
        slip = adc_slip[g];
        adc_slip[g] = 0.0;
        #(period + slip);
        adc_phase[g] = adc_phase[g] + slip;
        while (adc_phase[g] >= 2.0 * period)
          adc_phase[g] = adc_phase[g] - 2.0 * period;
      end
    end
  end

  initial begin
    wait (clocks_go);
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // edge-triggered, so that Verilator keeps them as processes and not as logic
  always @(posedge core_reset_level or negedge core_reset_level)
    core_rst_n = core_reset_level;

  always @(posedge adc_reset_level[0] or negedge adc_reset_level[0])
    adc_rst_n0 = adc_reset_level[0];

  always @(posedge adc_reset_level[1] or negedge adc_reset_level[1])
    adc_rst_n1 = adc_reset_level[1];

  always @(posedge adc_reset_level[2] or negedge adc_reset_level[2])
    adc_rst_n2 = adc_reset_level[2];

  always @(posedge adc_reset_level[3] or negedge adc_reset_level[3])
    adc_rst_n3 = adc_reset_level[3];

  initial begin
    wait (clocks_go);
    forever begin
      #(5.0 * period);
      scan_clk = ~scan_clk;
    end
  end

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
      seq_accept_edge[seq_q_number[0]] = bench::cycle_now();
      void'(seq_q_data.pop_front());
      void'(seq_q_last.pop_front());
      void'(seq_q_number.pop_front());
      seq_resolved = seq_q_number.size() > 0 ? seq_q_number[0] : seq_pushed;
    end
  end

  always @(posedge core_clk) begin
    bench::monitor_outcome(bench::cycle_now());
    bench::monitor_decoder(bench::cycle_now());
  end

  // Gated outputs are low in every cycle of a core reset. The bench never sends more than a beat a
  // cycle, so once seq_ready has risen it must stay high until the next core reset.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      if (seq_ready !== 1'b0 || dec_valid !== 1'b0 || outcome_valid !== 1'b0)
        bench::fail("seq_ready, dec_valid or outcome_valid is high during core reset");
      ready_seen = 1'b0;
      rise_watch = 1'b0;
    end else if (seq_ready === 1'b1)
      ready_seen = 1'b1;
    else if (ready_seen)
      bench::fail("seq_ready fell while the core domain was out of reset");
  end

  // seq_ready and dec_valid rise when loaded at the 3rd to 6th edge after the release of core_rst_n
  always @(negedge core_clk) begin
    int edges;
    if (core_rst_n === 1'b1 && rise_watch) begin
      edges = bench::cycle_now() - release_edge + 1;
      if (seq_ready === 1'b1 && seq_rise < 0)
        seq_rise = edges;
      if (dec_valid === 1'b1 && dec_rise < 0)
        dec_rise = edges;
      if ((seq_rise >= 0 && seq_rise < 3) || (dec_rise >= 0 && dec_rise < 3) ||
          (edges >= 6 && (seq_rise < 0 || dec_rise < 0))) begin
        bench::fail($sformatf("seq_ready rose at edge %0d and dec_valid at edge %0d after the core reset release, %s",
                              seq_rise, dec_rise, "3 to 6 required"));
        rise_watch = 1'b0;
      end else if (seq_rise >= 0 && dec_rise >= 0) begin
        rise_watch = 1'b0;
        rises_seen++;
        rise_low = seq_rise < rise_low ? seq_rise : rise_low;
        rise_low = dec_rise < rise_low ? dec_rise : rise_low;
        rise_high = seq_rise > rise_high ? seq_rise : rise_high;
        rise_high = dec_rise > rise_high ? dec_rise : rise_high;
      end
    end
  end

  // Mode 3 is low until edge ready_from, then high on every second edge from it until ready_steady, and
  // high after that.
  always @(negedge core_clk) begin
    int next;
    next = bench::cycle_now() + 1;
    case (dec_mode)
      0: dec_ready = 1'b1;
      1: dec_ready = 1'b0;
      3: dec_ready = next >= ready_from && (next >= ready_steady || (next - ready_from) % 2 == 0);
      default: begin
        dec_pattern = dec_pattern * 1103515245 + 12345;
        dec_ready = dec_pattern[17] | dec_pattern[21];
      end
    endcase
  end

  initial begin
    string text;
    core_clk = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    seq_valid = 1'b0;
    seq_data = '0;
    seq_last = 1'b0;
    dec_ready = 1'b0;
    dec_mode = 0;
    dec_pattern = 7;
    ready_from = 0;
    ready_steady = 0;
    adc_rst_n0 = 1'b0;
    adc_rst_n1 = 1'b0;
    adc_rst_n2 = 1'b0;
    adc_rst_n3 = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      adc_clk[l] = 1'b0;
      adc_slip[l] = 0.0;
      adc_count[l] = 0;
      src_start[l] = 0;
      src_len[l] = 1;
      src_origin[l] = 0;
      hold[l] = 0;
      aligned[l] = 1'b0;
      valid_count[l] = 0;
      lack_count[l] = 0;
      late_bit[l] = 0;
      reference[l] = 0;
      pending[l] = 0;
      for (int i = 0; i < 256; i++) begin
        kernel_mirror[l][i] = '0;
        history_known[l][i] = 1'b0;
      end
    end
    seq_pushed = 0;
    seq_resolved = 0;
    cycle_count = -1;
    rx_readback_count = 0;
    rx_error_count = 0;
    reset_epoch = 0;
    term_expect = 0;
    cur_count = 0;
    beat_shown = 1'b0;
    rounds_formed = 0;
    event_next = 0;
    score_next = 0;
    judged = 0;
    last_outcome_edge = -10;
    round_model = 0;
    rd_total = 0;
    rd_active = 1'b0;
    rd_cur = 0;
    measure = 1'b0;
    latency_max = 0.0;
    rate_min = 1.0e9;
    require_unsaturated = 1'b0;
    trace_lane = -1;
    trace_tone = 0;
    packets_seen = 0;
    windows_exact = 0;
    windows_marked = 0;
    events_checked = 0;
    marked_events = 0;
    scores_checked = 0;
    bench::reset_mirrors();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%s", text))
      period = text.atoreal();
    bench::load_files();
    for (int l = 0; l < LANES; l++) begin
      adc_phase[l] = (0.0625 + 0.5 * l) * period;
      src_start[l] = bench::scn_start(SCN_SHORT);
      src_len[l] = bench::scn_pairs(SCN_SHORT);
      adc_data[l] = bench::next_word(l);
    end
    clocks_go = 1'b1;

    fork
      begin
        #(150000.0 * period);
        bench::fail("watchdog: the run did not finish in 150000 cycles");
        bench::finish_run();
      end
    join_none

    case (test_name)
      "workload", "windows", "config", "triggers", "stall", "core_reset", "adc_reset", "reset_order", "clock_stop",
      "readback_edge":
        test_go = 1'b1;
      default: begin
        bench::fail($sformatf("unknown test %s", test_name));
        bench::finish_run();
      end
    endcase
  end

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      bench::test_workload();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "windows") begin
      bench::test_windows();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "config") begin
      bench::test_config();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "triggers") begin
      bench::test_triggers();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "stall") begin
      bench::test_stall();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset") begin
      bench::test_core_reset();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "adc_reset") begin
      bench::test_adc_reset();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_order") begin
      bench::test_reset_order();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "clock_stop") begin
      bench::test_clock_stop();
      bench::end_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "readback_edge") begin
      bench::test_readback_edge();
      bench::end_test();
    end
  end

endmodule
