// Power-up and reset X check of qrd_top's control outputs in a four-state simulation
`timescale 1ps / 1ps

module reset_xcheck_tb;

  import qrd_pkg::*;

  localparam int CORE_PERIOD = 1000;
  localparam int ADC_PERIOD = 2000;
  localparam int SCAN_PERIOD = 10000;
  localparam int RISE_FIRST = 3;
  localparam int RISE_LAST = 6;
  localparam int PRINT_LIMIT = 40;

  logic                    core_clk;
  logic                    core_rst_n;
  logic                    scan_clk;
  logic                    scan_mode;
  logic                    scan_en;
  logic [TOP_CHAINS-1:0]   scan_in;
  logic [TOP_CHAINS-1:0]   scan_out;
  logic [LANES-1:0]        adc_clk;
  logic [LANES-1:0]        adc_rst_n;
  logic [47:0]             adc_data [LANES];
  logic                    seq_valid;
  logic                    seq_ready;
  logic [63:0]             seq_data;
  logic                    seq_last;
  logic                    dec_valid;
  logic                    dec_ready;
  logic [63:0]             dec_data;
  logic                    dec_last;
  logic                    outcome_valid;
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

  // clocks
  // The converter clocks run at half the core rate, each with its own phase.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = !scan_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_adc
    initial begin
      adc_clk[lane] = 1'b0;
      #(130 + 470 * lane);
      forever #(ADC_PERIOD / 2) adc_clk[lane] = !adc_clk[lane];
    end

    // converter data
    // The bus is X while the converter is in reset and random afterwards, changing 0.5 ns after each edge.
    always @(posedge adc_clk[lane]) begin
      #500;
      if (adc_rst_n[lane] === 1'b1) begin
        adc_data[lane] = {$urandom, $urandom};
      end else begin
        adc_data[lane] = 'x;
      end
    end
  end

  // failure log
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // X check of every control output
  // Sampled at each core edge, so each sample is the value of the cycle just ended.
  logic checking = 1'b0;
  int   outcome_count = 0;
  int   dec_beats = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(seq_ready)) fail($sformatf("seq_ready is %b", seq_ready));
      if ($isunknown(dec_valid)) fail($sformatf("dec_valid is %b", dec_valid));
      if ($isunknown(dec_last)) fail($sformatf("dec_last is %b", dec_last));
      if ($isunknown(outcome_valid)) fail($sformatf("outcome_valid is %b", outcome_valid));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (dec_valid === 1'b1 && $isunknown(dec_data)) fail($sformatf("dec_data is %h with dec_valid", dec_data));
      if (outcome_valid === 1'b1 && $isunknown(outcome_data)) begin
        fail($sformatf("outcome_data is %b with outcome_valid", outcome_data));
      end
      if (outcome_valid === 1'b1) outcome_count++;
      if (dec_valid === 1'b1 && dec_ready === 1'b1) dec_beats++;
    end
  end

  // rise of seq_ready and dec_valid after each core release
  int release_count = 0;
  int edges_since_release = -1;
  int seq_ready_rise = -1;
  int dec_valid_rise = -1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      edges_since_release <= -1;
    end else if (edges_since_release >= 0) begin
      // this sample is the value shown after edge edges_since_release
      if (seq_ready_rise < 0 && seq_ready === 1'b1) seq_ready_rise = edges_since_release;
      if (dec_valid_rise < 0 && dec_valid === 1'b1) dec_valid_rise = edges_since_release;
      if (edges_since_release == RISE_LAST + 2) begin
        $display("release %0d: seq_ready rose after edge %0d, dec_valid after edge %0d",
                 release_count, seq_ready_rise, dec_valid_rise);
        if (seq_ready_rise < RISE_FIRST || seq_ready_rise > RISE_LAST) begin
          fail($sformatf("release %0d: seq_ready rose after edge %0d, not %0d to %0d",
                         release_count, seq_ready_rise, RISE_FIRST, RISE_LAST));
        end
        if (dec_valid_rise < RISE_FIRST || dec_valid_rise > RISE_LAST) begin
          fail($sformatf("release %0d: dec_valid rose after edge %0d, not %0d to %0d",
                         release_count, dec_valid_rise, RISE_FIRST, RISE_LAST));
        end
      end
      edges_since_release <= edges_since_release + 1;
    end
  end

  // core reset pulse
  // Release comes mid-cycle, so the next rising edge is edge 1 after it. Outputs gated by the pin must fall at once.
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #1;
    if (seq_ready !== 1'b0) fail("seq_ready not low at once in reset");
    if (dec_valid !== 1'b0) fail("dec_valid not low at once in reset");
    if (outcome_valid !== 1'b0) fail("outcome_valid not low at once in reset");
    dec_ready = 1'bx;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    dec_ready = 1'b1;
    release_count++;
    seq_ready_rise = -1;
    dec_valid_rise = -1;
    edges_since_release = 0;
  endtask

  // sequencer beats
  task automatic send_beat(input logic [63:0] data, input logic last);
    @(negedge core_clk);
    seq_valid = 1'b1;
    seq_data = data;
    seq_last = last;
    do @(posedge core_clk); while (seq_ready !== 1'b1);
    @(negedge core_clk);
    seq_valid = 1'b0;
    seq_data = 'x;
    seq_last = 1'bx;
  endtask

  task automatic send_nop();
    send_beat(64'h0, 1'b1);
  endtask

  // Kernel memories come up X and no reset clears them, so every word a readout uses is written first.
  task automatic write_kernels(input int words);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 0; address < words; address++) begin
        send_beat({8'h02, 6'd0, 2'(lane), 40'd0, 8'(address)}, 1'b0);
        send_beat({$urandom, $urandom}, 1'b0);
        send_beat({$urandom, $urandom}, 1'b1);
      end
    end
  endtask

  task automatic trigger(input logic [3:0] mask, input int length, input int windows);
    send_beat({8'h01, 24'd0, 16'(windows - 1), 8'(length - 1), 4'd0, mask}, 1'b1);
  endtask

  // decoder stalls
  // After the first release the decoder is ready three cycles in four.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && release_count > 0) begin
      dec_ready = ($urandom % 4) != 0;
    end
  end

  // stimulus
  localparam int LENGTH = 16;

  initial begin
    core_rst_n = 1'b0;
    adc_rst_n = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    seq_valid = 1'b0;
    seq_data = 'x;
    seq_last = 1'bx;
    dec_ready = 1'bx;
    for (int lane = 0; lane < LANES; lane++) adc_data[lane] = 'x;

    // power-up reset
    // The converter resets are released one by one before the core reset.
    repeat (12) @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      #(150 * lane);
      adc_rst_n[lane] = 1'b1;
      repeat (2) @(negedge core_clk);
    end
    checking = 1'b1;
    core_rst_n = 1'b1;
    dec_ready = 1'b1;
    release_count = 1;
    edges_since_release = 0;

    // readout after power-up
    repeat (10) @(negedge core_clk);
    send_nop();
    write_kernels(LENGTH);
    trigger(4'hf, LENGTH, 2);
    repeat (80) @(negedge core_clk);

    // converter reset of one lane during a readout
    trigger(4'hf, LENGTH, 3);
    repeat (10) @(negedge core_clk);
    adc_rst_n[2] = 1'b0;
    repeat (6) @(negedge core_clk);
    adc_rst_n[2] = 1'b1;
    repeat (80) @(negedge core_clk);

    // core reset that cuts a readout short
    trigger(4'hf, LENGTH, 4);
    repeat (20) @(negedge core_clk);
    core_reset(8);
    repeat (10) @(negedge core_clk);
    send_nop();
    trigger(4'h5, LENGTH, 2);
    repeat (120) @(negedge core_clk);

    // verdict
    if (release_count != 2) fail($sformatf("%0d core releases, expected 2", release_count));
    if (outcome_count == 0) fail("outcome_valid never rose, outcome_data went unchecked");
    if (dec_beats == 0) fail("no decoder beat transferred, dec_data went unchecked");
    if (failures > PRINT_LIMIT) $display("%0d further failures not printed", failures - PRINT_LIMIT);
    $display("%0d outcomes, %0d decoder beats checked", outcome_count, dec_beats);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
