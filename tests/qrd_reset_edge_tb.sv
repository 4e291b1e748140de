`timescale 1ns/1ps

// Core resets of qrd_top with no core_clk edge inside them, seen at the sequencer, decoder and outcome ports, and
// core resets in test mode with scan_en low, where the synchronizers pass the pin straight through
module qrd_reset_edge_tb;

  localparam int LANES = 4;
  localparam int OUTCOME_BITS = 12;
  localparam int TOP_CHAINS = 22;
  localparam int ERRORS_SHOWN = 40;
  localparam int WATCHDOG_CYCLES = 20000;

  // tries of each case, which take the port states below in turn
  localparam int TRIES_STOPPED = 8;
  localparam int TRIES_PULSE = 16;
  localparam int TRIES_TEST = 8;
  localparam int CASES = 3;
  localparam int CASE_TEST = 2;

  // port states when the reset comes
  localparam int KINDS = 4;
  localparam int KIND_IDLE = 0;
  localparam int KIND_READBACK = 1;
  localparam int KIND_TERMINATOR = 2;
  localparam int KIND_ROUND = 3;

  // seq_ready and dec_valid are loaded high at one of these edges after the release, in functional use and in test
  // mode
  localparam int RISE_FIRST = 3;
  localparam int RISE_LAST = 6;
  localparam int RISE_TEST_SEQ = 1;
  localparam int RISE_TEST_DEC = 2;

  // Case A: core_clk stops low after an edge, the reset falls 2 to 6 ns after that edge and is 2 to 22 ns wide,
  // and the clock starts 0.5 to 4 ns after the release. Case B: a pulse of 50 to 850 ps inside one cycle.
  localparam int STOPPED_FALL_PS [2] = '{2000, 6000};
  localparam int STOPPED_WIDTH_PS [2] = '{2000, 22000};
  localparam int STOPPED_RESTART_PS [2] = '{500, 4000};
  localparam int PULSE_WIDTH_PS [2] = '{50, 850};
  localparam int PULSE_FALL_FIRST_PS = 80;
  localparam int PULSE_RISE_LAST_PS = 950;
  localparam string CASE_NAME [CASES] = '{"A (core_clk stopped)", "B (pulse inside a cycle)",
                                          "C (test mode, scan_clk running)"};

  // Case C: in test mode scan_clk replaces every clock and runs at the core_clk period here. The reset falls 0.3
  // of a cycle after an edge, holds 2 to 6 edges and is released 0.6 of a cycle after an edge. A round formed after
  // the release must raise outcome_valid within this many edges of the trigger's acceptance.
  localparam int TEST_RESET_EDGES [2] = '{2, 6};
  localparam int TEST_ROUND_EDGES = 200;

  // Inputs change this long after a core_clk edge, and the sequencer beat and dec_ready a little later, so that
  // in case B the NOP is already offered when the pulse starts.
  localparam real STEP_NS = 0.01;
  localparam real DRIVE_NS = 0.05;

  // the readout that forms a round just before the reset
  localparam logic [3:0] ROUND_MASK = 4'b0001;
  localparam int ROUND_LENGTH = 16;
  localparam int ROUND_WINDOWS = 1;

  // sequencer opcodes and decoder packets
  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_TRIGGER = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h03;
  localparam logic [7:0] OP_REG_READ = 8'h04;
  localparam logic [7:0] PKT_READBACK = 8'h83;
  localparam logic [63:0] BEAT_TERMINATOR = {8'h8F, 56'd0};
  localparam logic [63:0] BEAT_MARKER = {8'h80, 56'd0};
  localparam int TOP_UNIT = 4;
  localparam logic [7:0] ADDRESS_DELAY0 = 8'h10;
  localparam logic [31:0] DELAY0_WRITTEN = 32'd1;
  localparam logic [63:0] BEAT_DELAY0_HEAD = {PKT_READBACK, OP_REG_READ, ADDRESS_DELAY0, 5'd0, 3'(TOP_UNIT), 32'd0};

  // decoder stream after a release
  localparam int STREAM_NONE = -1;
  localparam int STREAM_TERMINATOR = 0;
  localparam int STREAM_MARKER = 1;
  localparam int STREAM_HEAD = 2;
  localparam int STREAM_DATA = 3;
  localparam int STREAM_DONE = 4;
  localparam int STREAM_EVENT_HEAD = 5;
  localparam int STREAM_EVENT_DATA = 6;
  localparam int STREAM_SCORES_HEAD = 7;
  localparam int STREAM_SCORES_DATA = 8;
  localparam logic [7:0] PKT_EVENT = 8'h81;
  localparam logic [7:0] PKT_SCORES = 8'h82;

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
  int unsigned seed = 1;
  int unsigned random_state;
  int errors = 0;
  bit finished = 1'b0;
  bit clocks_go = 1'b0;
  bit clock_hold = 1'b0;
  bit test_mode = 1'b0;
  int edge_count = 0;
  real edge_time = 0.0;

  // checks, and the tries that failed each
  string label = "power-up";
  int tries_run = 0;
  int check_tries [string];
  bit check_hit [string];

  // sequencer stream
  logic [63:0] seq_q_data [$];
  logic seq_q_last [$];
  int seq_q_number [$];
  int seq_pushed = 0;
  int seq_taken [int];
  int seq_taken_count = 0;
  bit dec_ready_wanted = 1'b1;

  // release of core_rst_n
  int release_count = 0;
  bit rise_watch = 1'b0;
  int seq_rise = -1;
  int dec_rise = -1;
  bit round_due = 1'b0;

  // decoder stream
  int stream_state = STREAM_NONE;
  bit reset_between = 1'b0;
  bit dec_waiting = 1'b0;
  logic [OUTCOME_BITS-1:0] outcome_data_seen = '0;
  logic [63:0] dec_waiting_data;
  logic dec_waiting_last;

  // figures of each case: fall, width, seq_ready rise, dec_valid rise, NOP transfer (low and high)
  int figure_low [CASES][5];
  int figure_high [CASES][5];

  // general

  function automatic void fail(string check, string message);
    errors++;
    if (!check_hit.exists(check)) begin
      check_hit[check] = 1'b1;
      check_tries[check] = check_tries.exists(check) ? check_tries[check] + 1 : 1;
    end
    if (errors <= ERRORS_SHOWN)
      $display("ERROR %0.3f ns: %s: %s", $realtime, label, message);
    else if (errors == ERRORS_SHOWN + 1)
      $display("ERROR %0.3f ns: further errors are counted but not shown", $realtime);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    foreach (check_tries[check])
      $display("FAIL %s: %0d of %0d tries", check, check_tries[check], tries_run);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic int draw(int low, int high);
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return low + int'((random_state >> 8) % (high - low + 1));
  endfunction

  function automatic void note_figure(int which, int index, int value);
    if (value < figure_low[which][index])
      figure_low[which][index] = value;
    if (value > figure_high[which][index])
      figure_high[which][index] = value;
  endfunction

  task automatic wait_edges(int count);
    int target;
    target = edge_count + count;
    wait (edge_count >= target);
  endtask

  // a few picoseconds after the edge count edges on
  task automatic step(int count);
    wait_edges(count);
    #(STEP_NS);
  endtask

  task automatic wait_until_ps(real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // sequencer beats

  function automatic int push_beat(logic [63:0] data, logic last);
    seq_q_data.push_back(data);
    seq_q_last.push_back(last);
    seq_q_number.push_back(seq_pushed);
    seq_pushed++;
    return seq_pushed - 1;
  endfunction

  function automatic void present_beat();
    if (seq_q_data.size() > 0) begin
      seq_valid = 1'b1;
      seq_data = seq_q_data[0];
      seq_last = seq_q_last[0];
    end else begin
      seq_valid = 1'b0;
      seq_data = '0;
      seq_last = 1'b0;
    end
  endfunction

  function automatic logic [63:0] beat_reg_write(int unit, logic [7:0] address, logic [31:0] value);
    return {OP_REG_WRITE, 5'd0, 3'(unit), address, 8'd0, value};
  endfunction

  function automatic logic [63:0] beat_reg_read(int unit, logic [7:0] address);
    return {OP_REG_READ, 5'd0, 3'(unit), address, 40'd0};
  endfunction

  function automatic logic [63:0] beat_trigger(logic [3:0] mask, int length, int windows);
    return {OP_TRIGGER, 24'd0, 16'(windows - 1), 8'(length - 1), 4'd0, mask};
  endfunction

  task automatic send(logic [63:0] data);
    int number;
    int deadline;
    number = push_beat(data, 1'b1);
    deadline = edge_count + 100;
    wait (seq_taken_count > number || edge_count >= deadline);
    if (seq_taken_count <= number)
      fail("bench scenario", $sformatf("sequencer beat %h was never taken", data));
  endtask

  // The first packet after a release must be the NOP, and only the REG_WRITE after it is sure to take effect.
  function automatic int push_after_reset();
    int nop;
    nop = push_beat({OP_NOP, 56'd0}, 1'b1);
    void'(push_beat(beat_reg_write(TOP_UNIT, ADDRESS_DELAY0, DELAY0_WRITTEN), 1'b1));
    void'(push_beat(beat_reg_read(TOP_UNIT, ADDRESS_DELAY0), 1'b1));
    return nop;
  endfunction

  // core reset pin

  task automatic assert_reset();
    core_rst_n = 1'b0;
    stream_state = STREAM_TERMINATOR;
    round_due = 1'b0;
    rise_watch = 1'b0;
  endtask

  task automatic release_reset();
    core_rst_n = 1'b1;
    release_count = edge_count;
    seq_rise = -1;
    dec_rise = -1;
    rise_watch = 1'b1;
  endtask

  function automatic void check_gated(string when);
    if (seq_ready !== 1'b0 || dec_valid !== 1'b0 || outcome_valid !== 1'b0)
      fail("gated in reset", $sformatf("seq_ready %b, dec_valid %b, outcome_valid %b %s", seq_ready, dec_valid,
                                       outcome_valid, when));
  endfunction

  // port monitor

  // Sampled at every edge, so the values seen at the k-th edge after the release were loaded at edge k - 1.
  function automatic void sample_ports();
    int after;
    after = edge_count - release_count;
    if (core_rst_n !== 1'b1) begin
      check_gated("at an edge inside the reset");
      return;
    end

    // rise of seq_ready and dec_valid
    if (rise_watch && test_mode) begin
      if (seq_ready === 1'b1 && seq_rise < 0) begin
        seq_rise = after - 1;
        if (seq_rise != RISE_TEST_SEQ)
          fail("seq_ready rise in test mode", $sformatf("seq_ready rose at edge %0d after the release, edge %0d expected",
                                                        seq_rise, RISE_TEST_SEQ));
      end
      if (dec_valid === 1'b1 && dec_rise < 0) begin
        dec_rise = after - 1;
        if (dec_rise != RISE_TEST_DEC)
          fail("dec_valid rise in test mode", $sformatf("dec_valid rose at edge %0d after the release, edge %0d expected",
                                                        dec_rise, RISE_TEST_DEC));
      end
      if (after - 1 >= RISE_TEST_SEQ && seq_rise < 0)
        fail("seq_ready rise in test mode", $sformatf("seq_ready still low after edge %0d after the release",
                                                      RISE_TEST_SEQ));
      if (after - 1 >= RISE_TEST_DEC && dec_rise < 0)
        fail("dec_valid rise in test mode", $sformatf("dec_valid still low after edge %0d after the release",
                                                      RISE_TEST_DEC));
      if (after - 1 >= RISE_TEST_DEC || (seq_rise >= 0 && dec_rise >= 0))
        rise_watch = 1'b0;
    end else if (rise_watch) begin
      if (seq_ready === 1'b1 && seq_rise < 0) begin
        seq_rise = after - 1;
        if (seq_rise < RISE_FIRST)
          fail("seq_ready rise", $sformatf("seq_ready rose at edge %0d after the release, edge %0d to %0d expected",
                                           seq_rise, RISE_FIRST, RISE_LAST));
      end
      if (dec_valid === 1'b1 && dec_rise < 0) begin
        dec_rise = after - 1;
        if (dec_rise < RISE_FIRST)
          fail("dec_valid rise", $sformatf("dec_valid rose at edge %0d after the release, edge %0d to %0d expected",
                                           dec_rise, RISE_FIRST, RISE_LAST));
      end
      if (after - 1 >= RISE_LAST && seq_rise < 0)
        fail("seq_ready rise", $sformatf("seq_ready still low after edge %0d after the release", RISE_LAST));
      if (after - 1 >= RISE_LAST && dec_rise < 0)
        fail("dec_valid rise", $sformatf("dec_valid still low after edge %0d after the release", RISE_LAST));
      if (after - 1 >= RISE_LAST || (seq_rise >= 0 && dec_rise >= 0))
        rise_watch = 1'b0;
    end

    // The bench sends at most one beat a cycle, so seq_ready stays high once it has risen.
    if (!rise_watch && seq_rise >= 0 && seq_ready !== 1'b1)
      fail("seq_ready hold", $sformatf("seq_ready fell at edge %0d after the release", after - 1));

    if (outcome_valid === 1'b1)
      outcome_data_seen = outcome_data;
    if (outcome_valid === 1'b1 && !round_due)
      fail("outcome_valid after release", $sformatf("outcome_valid seen high at edge %0d after the release, no round due",
                                                    after));

    // a beat once offered stays unchanged until it is taken
    if (dec_waiting && !reset_between &&
        (dec_valid !== 1'b1 || dec_data !== dec_waiting_data || dec_last !== dec_waiting_last))
      fail("dec_valid hold", $sformatf("beat %h (last %b) withdrawn or changed to %h (valid %b, last %b)",
                                       dec_waiting_data, dec_waiting_last, dec_data, dec_valid, dec_last));
    reset_between = 1'b0;
    dec_waiting = dec_valid === 1'b1 && dec_ready !== 1'b1;
    dec_waiting_data = dec_data;
    dec_waiting_last = dec_last;
    if (dec_valid === 1'b1 && dec_ready === 1'b1)
      take_beat(dec_data, dec_last, after);
  endfunction

  // After a release the decoder gets the TERMINATOR, the MARKER and then only the READBACK of DELAY0. In test mode a
  // round follows, with its EVENT and then its SCORES packet of one masked lane.
  function automatic void take_beat(logic [63:0] data, logic last, int after);
    string seen;
    seen = $sformatf("beat %h (last %b) taken at edge %0d after the release", data, last, after);
    case (stream_state)
      STREAM_TERMINATOR:
        if (data === BEAT_TERMINATOR && last === 1'b1)
          stream_state = STREAM_MARKER;
        else
          fail("decoder stream", {seen, ", the TERMINATOR expected"});
      STREAM_MARKER:
        if (data === BEAT_MARKER && last === 1'b1)
          stream_state = STREAM_HEAD;
        else
          fail("decoder stream", {seen, ", the MARKER expected"});
      STREAM_HEAD:
        if (data === BEAT_DELAY0_HEAD && last === 1'b0)
          stream_state = STREAM_DATA;
        else
          fail("decoder stream", {seen, ", the READBACK of DELAY0 expected"});
      STREAM_DATA: begin
        if (last !== 1'b1 || data[63:32] !== 32'd0)
          fail("decoder stream", {seen, ", the last beat of the READBACK expected"});
        if (data[31:0] !== DELAY0_WRITTEN)
          fail("DELAY0 after release", $sformatf("READBACK gives DELAY0 = %0d, %0d was written after the NOP",
                                                 data[31:0], DELAY0_WRITTEN));
        stream_state = STREAM_DONE;
      end
      STREAM_EVENT_HEAD:
        if (data[63:56] === PKT_EVENT && data[3:0] === ROUND_MASK && last === 1'b0)
          stream_state = STREAM_EVENT_DATA;
        else
          fail("decoder stream", {seen, ", the EVENT of the round expected"});
      STREAM_EVENT_DATA:
        if (last === 1'b1 && data[27:16] === 12'(outcome_data_seen))
          stream_state = STREAM_SCORES_HEAD;
        else
          fail("decoder stream", {seen, $sformatf(", the EVENT's last beat with outcome word %h expected",
                                                  outcome_data_seen)});
      STREAM_SCORES_HEAD:
        if (data[63:56] === PKT_SCORES && data[3:0] === ROUND_MASK && last === 1'b0)
          stream_state = STREAM_SCORES_DATA;
        else
          fail("decoder stream", {seen, ", the SCORES of the round expected"});
      STREAM_SCORES_DATA:
        if (last === 1'b1)
          stream_state = STREAM_DONE;
        else
          fail("decoder stream", {seen, ", the SCORES' last beat expected"});
      default:
        fail("decoder stream", {seen, ", none expected"});
    endcase
  endfunction

  // tries

  function automatic string kind_name(int kind);
    case (kind)
      KIND_IDLE: return "idle";
      KIND_READBACK: return "READBACK held";
      KIND_TERMINATOR: return "TERMINATOR held";
      default: return "round formed";
    endcase
  endfunction

  // One core reset with its clocks running, released in the middle of a cycle
  task automatic plain_reset(int cycles);
    step(1);
    #(0.3 * period - STEP_NS);
    assert_reset();
    wait_edges(cycles);
    #(0.6 * period);
    release_reset();
  endtask

  // port state before the reset, which comes after the edge that this task returns at
  task automatic prepare(int kind);
    int deadline;
    case (kind)
      KIND_READBACK: begin
        dec_ready_wanted = 1'b0;
        step(2);
        send(beat_reg_read(TOP_UNIT, ADDRESS_DELAY0));
        deadline = edge_count + 40;
        wait (dec_valid === 1'b1 || edge_count >= deadline);
        step(3);
        if (dec_valid !== 1'b1 || dec_data !== BEAT_DELAY0_HEAD)
          fail("bench scenario", $sformatf("no READBACK held on the decoder port (dec_valid %b, %h)", dec_valid,
                                           dec_data));
      end
      KIND_TERMINATOR: begin
        dec_ready_wanted = 1'b0;
        step(2);
        plain_reset(4);
        stream_state = STREAM_NONE;
        deadline = edge_count + 20;
        wait (dec_valid === 1'b1 || edge_count >= deadline);
        step(3);
        if (dec_valid !== 1'b1 || dec_data !== BEAT_TERMINATOR)
          fail("bench scenario", $sformatf("no TERMINATOR held on the decoder port (dec_valid %b, %h)", dec_valid,
                                           dec_data));
      end
      KIND_ROUND: begin
        round_due = 1'b1;
        send(beat_trigger(ROUND_MASK, ROUND_LENGTH, ROUND_WINDOWS));
        deadline = edge_count + 200;
        wait (outcome_valid === 1'b1 || edge_count >= deadline);
        if (outcome_valid !== 1'b1)
          fail("bench scenario", "the readout formed no round");
      end
      default:
        step(1);
    endcase
    if (seq_ready !== 1'b1 || seq_q_data.size() != 0)
      fail("bench scenario", "seq_ready low or a beat waiting when the reset comes");
  endtask

  // After a release: the decoder stream up to the READBACK of DELAY0, and the NOP taken at an edge from first to last
  // after the release, with the case's figures noted.
  task automatic check_release(int which, int nop, int first, int last);
    int deadline;
    int after;
    deadline = edge_count + 150;
    wait (stream_state == STREAM_DONE || edge_count >= deadline);
    if (stream_state != STREAM_DONE)
      fail("decoder stream", "the READBACK of DELAY0 never arrived");
    if (!seq_taken.exists(nop))
      fail("NOP transfer", "the NOP was never taken");
    else begin
      after = seq_taken[nop] - release_count;
      if (after < first || after > last)
        fail("NOP transfer", first == last
             ? $sformatf("NOP taken at edge %0d after the release, edge %0d expected", after, first)
             : $sformatf("NOP taken at edge %0d after the release, edge %0d to %0d expected", after, first, last));
      note_figure(which, 4, after);
    end
    if (seq_rise >= 0)
      note_figure(which, 2, seq_rise);
    if (dec_rise >= 0)
      note_figure(which, 3, dec_rise);
  endtask

  task automatic run_try(int which, int kind);
    int fall_ps;
    int width_ps;
    int restart_ps;
    int nop;
    int fall_count;
    real reference;
    string shape;

    check_hit.delete();
    tries_run++;
    label = $sformatf("try %0d (case %s, %s)", tries_run, which == 0 ? "A" : which == 1 ? "B" : "C", kind_name(kind));

    // DELAY0 away from its reset value and from the value written after the reset
    step(2);
    send(beat_reg_write(TOP_UNIT, ADDRESS_DELAY0, 32'(2 + tries_run % 12)));
    step(4);

    prepare(kind);
    if (which == CASE_TEST) begin
      test_try(kind);
      return;
    end
    reference = edge_time;
    if (which == 0) begin
      fall_ps = draw(STOPPED_FALL_PS[0], STOPPED_FALL_PS[1]);
      width_ps = draw(STOPPED_WIDTH_PS[0], STOPPED_WIDTH_PS[1]);
      restart_ps = draw(STOPPED_RESTART_PS[0], STOPPED_RESTART_PS[1]);
      clock_hold = 1'b1;
    end else begin
      width_ps = draw(PULSE_WIDTH_PS[0], PULSE_WIDTH_PS[1]);
      fall_ps = draw(PULSE_FALL_FIRST_PS, PULSE_RISE_LAST_PS - width_ps);
      restart_ps = 0;
      nop = push_after_reset();
    end
    note_figure(which, 0, fall_ps);
    note_figure(which, 1, width_ps);

    // the reset, with dec_ready raised while it is low
    wait_until_ps(reference + fall_ps / 1000.0);
    fall_count = edge_count;
    assert_reset();
    dec_ready_wanted = 1'b1;
    dec_ready = 1'b1;
    #(width_ps / 2000.0);
    check_gated("in the middle of the reset");
    wait_until_ps(reference + (fall_ps + width_ps) / 1000.0);
    if (edge_count != fall_count)
      fail("bench scenario", "a core_clk edge came inside the reset");
    release_reset();

    // core_clk back, with the NOP offered from its first edge on
    if (which == 0) begin
      #(restart_ps / 1000.0);
      if (edge_count != release_count)
        fail("bench scenario", "core_clk ran during the reset");
      nop = push_after_reset();
      present_beat();
      clock_hold = 1'b0;
    end

    // NOP and READBACK
    check_release(which, nop, RISE_FIRST + 1, RISE_LAST + 1);
    shape = which == 0 ? $sformatf("core_clk stopped, reset %0.3f ns after the last edge for %0.3f ns, clock back %0.3f ns later",
                                   fall_ps / 1000.0, width_ps / 1000.0, restart_ps / 1000.0)
                       : $sformatf("reset %0.3f ns after an edge for %0.3f ns", fall_ps / 1000.0, width_ps / 1000.0);
    $display("%s: %s, seq_ready and dec_valid rose at edges %0d and %0d, NOP taken at edge %0d", label, shape,
             seq_rise, dec_rise, seq_taken.exists(nop) ? seq_taken[nop] - release_count : -1);

    // quiet stream, and time for the lanes' read sides to restart
    step(40);
    if (seq_q_data.size() != 0)
      fail("bench scenario", $sformatf("%0d sequencer beats left", seq_q_data.size()));
  endtask

  // Case C: a core reset in test mode with scan_clk running, then the NOP, the READBACK and a round
  task automatic test_try(int kind);
    int nop;
    int deadline;
    int width_edges;

    width_edges = draw(TEST_RESET_EDGES[0], TEST_RESET_EDGES[1]);
    note_figure(CASE_TEST, 0, int'(300.0 * period));
    note_figure(CASE_TEST, 1, width_edges);
    step(1);
    #(0.3 * period - STEP_NS);
    assert_reset();
    dec_ready_wanted = 1'b1;
    dec_ready = 1'b1;
    nop = push_after_reset();
    wait_edges(width_edges);
    #(0.6 * period);
    release_reset();

    check_release(CASE_TEST, nop, RISE_TEST_SEQ + 1, RISE_TEST_SEQ + 1);

    // a round after the release
    step(4);
    round_due = 1'b1;
    stream_state = STREAM_EVENT_HEAD;
    send(beat_trigger(ROUND_MASK, ROUND_LENGTH, ROUND_WINDOWS));
    deadline = edge_count + TEST_ROUND_EDGES;
    wait (outcome_valid === 1'b1 || edge_count >= deadline);
    if (outcome_valid !== 1'b1)
      fail("round in test mode", $sformatf("outcome_valid stayed low for %0d edges after a TRIGGER was accepted",
                                           TEST_ROUND_EDGES));
    $display("%s: reset held %0d scan_clk edges, seq_ready and dec_valid rose at edges %0d and %0d, NOP taken at edge %0d, outcome_valid %s",
             label, width_edges, seq_rise, dec_rise, seq_taken.exists(nop) ? seq_taken[nop] - release_count : -1,
             outcome_valid === 1'b1 ? "rose for the round after the release" : "stayed low");
    deadline = edge_count + 40;
    wait (stream_state == STREAM_DONE || edge_count >= deadline);
    if (stream_state != STREAM_DONE)
      fail("decoder stream", "the EVENT and SCORES packets of the round after the release did not arrive");

    step(40);
    if (seq_q_data.size() != 0)
      fail("bench scenario", $sformatf("%0d sequencer beats left", seq_q_data.size()));
  endtask

  // Test mode is entered with core_clk stopped low and scan_clk low, and scan_clk then runs in core_clk's place.
  task automatic enter_test_mode();
    step(1);
    clock_hold = 1'b1;
    #(period);
    test_mode = 1'b1;
    scan_clk = 1'b0;
    scan_mode = 1'b1;
    #(period);
    clock_hold = 1'b0;
  endtask

  task automatic power_up();
    int deadline;
    core_rst_n = 1'b0;
    stream_state = STREAM_TERMINATOR;
    for (int l = 0; l < LANES; l++)
      adc_rst_n[l] = 1'b0;
    step(8);
    for (int l = 0; l < LANES; l++) begin
      step(1);
      #(0.3 * period - STEP_NS);
      adc_rst_n[l] = 1'b1;
    end
    step(1);
    #(0.6 * period - STEP_NS);
    release_reset();
    void'(push_after_reset());
    deadline = edge_count + 150;
    wait (stream_state == STREAM_DONE || edge_count >= deadline);
    if (stream_state != STREAM_DONE)
      fail("decoder stream", "the READBACK of DELAY0 never arrived after power-up");
    step(40);
  endtask

  // clocks

  // core_clk stops low while clock_hold is set, and rises half a period after it is cleared. In test mode scan_clk
  // takes the same edges, and the free-running 100 MHz scan_clk below stops.
  initial begin
    wait (clocks_go);
    forever begin
      #(period / 2.0);
      edge_count++;
      edge_time = $realtime;
      core_clk = 1'b1;
      if (test_mode)
        scan_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      if (test_mode)
        scan_clk = 1'b0;
      if (clock_hold)
        wait (!clock_hold);
    end
  end

  initial begin
    wait (clocks_go);
    forever begin
      #(5.0 * period);
      if (!test_mode)
        scan_clk = ~scan_clk;
    end
  end

  // Converter clocks at half the core rate and their own phases, running also while core_clk is stopped. Each
  // word changes in the middle of its adc_clk cycle, away from the capture window.
  localparam real ADC_PHASE_NS [LANES] = '{0.13, 0.47, 0.91, 1.38};

  for (genvar g = 0; g < LANES; g++) begin : g_converter
    initial begin
      wait (clocks_go);
      #(ADC_PHASE_NS[g] * period);
      forever begin
        adc_clk[g] = 1'b1;
        #(period);
        adc_clk[g] = 1'b0;
        #(period);
      end
    end

    always @(posedge adc_clk[g]) begin
      #(0.5 * period);
      adc_data[g] = {adc_data[g][35:0], 12'(adc_data[g][11:0] * 5 + 3 + g)};
    end
  end

  // sequencer and decoder handshakes
  always @(posedge core_clk) begin
    if (seq_valid === 1'b1 && seq_ready === 1'b1 && seq_q_data.size() > 0) begin
      seq_taken[seq_q_number[0]] = edge_count;
      seq_taken_count++;
      void'(seq_q_data.pop_front());
      void'(seq_q_last.pop_front());
      void'(seq_q_number.pop_front());
    end
    sample_ports();
    #(DRIVE_NS);
    present_beat();
    dec_ready = dec_ready_wanted;
  end

  always @(negedge core_rst_n)
    reset_between = 1'b1;

  initial begin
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
      adc_data[l] = 48'(l + 1);
    end
    for (int c = 0; c < CASES; c++)
      for (int f = 0; f < 5; f++) begin
        figure_low[c][f] = 1 << 30;
        figure_high[c][f] = -1;
      end

    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    clocks_go = 1'b1;

    fork
      begin
        #(WATCHDOG_CYCLES * period);
        fail("watchdog", $sformatf("the run did not finish in %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    power_up();
    for (int t = 0; t < TRIES_STOPPED; t++)
      run_try(0, t % KINDS);
    for (int t = 0; t < TRIES_PULSE; t++)
      run_try(1, t % KINDS);
    enter_test_mode();
    for (int t = 0; t < TRIES_TEST; t++)
      run_try(CASE_TEST, t % KINDS);

    label = "end";
    for (int c = 0; c < CASE_TEST; c++)
      $display("case %s: %0d tries, reset %0.3f to %0.3f ns after the edge, %0.3f to %0.3f ns wide, %s", CASE_NAME[c],
               c == 0 ? TRIES_STOPPED : TRIES_PULSE,
               figure_low[c][0] / 1000.0, figure_high[c][0] / 1000.0, figure_low[c][1] / 1000.0,
               figure_high[c][1] / 1000.0,
               $sformatf("seq_ready rose at edges %0d to %0d, dec_valid at %0d to %0d, NOP taken at %0d to %0d",
                         figure_low[c][2], figure_high[c][2], figure_low[c][3], figure_high[c][3],
                         figure_low[c][4], figure_high[c][4]));
    $display("case %s: %0d tries, reset %0.3f ns after the edge for %0d to %0d edges, %s", CASE_NAME[CASE_TEST],
             TRIES_TEST, figure_low[CASE_TEST][0] / 1000.0, figure_low[CASE_TEST][1], figure_high[CASE_TEST][1],
             $sformatf("seq_ready rose at edges %0d to %0d, dec_valid at %0d to %0d, NOP taken at %0d to %0d",
                       figure_low[CASE_TEST][2], figure_high[CASE_TEST][2], figure_low[CASE_TEST][3],
                       figure_high[CASE_TEST][3], figure_low[CASE_TEST][4], figure_high[CASE_TEST][4]));
    $display("RESET EDGE DONE case_a=%0d case_b=%0d case_c=%0d seed=%0d", TRIES_STOPPED, TRIES_PULSE, TRIES_TEST,
             seed);
    finish_run();
  end

endmodule
