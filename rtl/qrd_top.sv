// Alzey-QRD top level: four lanes with their kernel and history macros, and the stream logic around them
module qrd_top
  import qrd_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out,
  input  logic                    adc_clk0,
  input  logic                    adc_clk1,
  input  logic                    adc_clk2,
  input  logic                    adc_clk3,
  input  logic                    adc_rst_n0,
  input  logic                    adc_rst_n1,
  input  logic                    adc_rst_n2,
  input  logic                    adc_rst_n3,
  input  logic [47:0]             adc_data0,
  input  logic [47:0]             adc_data1,
  input  logic [47:0]             adc_data2,
  input  logic [47:0]             adc_data3,
  input  logic                    seq_valid,
  output logic                    seq_ready,
  input  logic [63:0]             seq_data,
  input  logic                    seq_last,
  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [63:0]             dec_data,
  output logic                    dec_last,
  output logic                    outcome_valid,
  output logic [OUTCOME_BITS-1:0] outcome_data
);

  // clocks and reset
  logic             core_clock;
  logic [LANES-1:0] adc_clock;
  logic             rst_n;

  clock_mux u_clock_mux_core (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(core_clock)
  );

  clock_mux u_clock_mux_adc0 (
    .clk_func(adc_clk0),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(adc_clock[0])
  );

  clock_mux u_clock_mux_adc1 (
    .clk_func(adc_clk1),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(adc_clock[1])
  );

  clock_mux u_clock_mux_adc2 (
    .clk_func(adc_clk2),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(adc_clock[2])
  );

  clock_mux u_clock_mux_adc3 (
    .clk_func(adc_clk3),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(adc_clock[3])
  );

  reset_sync_kept u_reset_sync (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(rst_n)
  );

  // sequencer receiver
  logic                   command_trigger;
  logic                   command_kernel_write;
  logic                   command_register_write;
  logic                   command_register_read;
  logic                   command_kernel_read;
  logic                   command_history_read;
  logic                   command_bad;
  logic [7:0]             command_opcode;
  logic [2:0]             command_unit;
  logic [LANES-1:0]       command_lane;
  logic                   command_top;
  logic [7:0]             command_address;
  logic [31:0]            command_data;
  logic                   command_bad_parameters;
  logic [KERNEL_BITS-1:0] kernel_wdata;

  qrd_seq_receiver u_receiver (
    .clk(core_clock),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_data(seq_data),
    .seq_last(seq_last),
    .command_trigger(command_trigger),
    .command_kernel_write(command_kernel_write),
    .command_register_write(command_register_write),
    .command_register_read(command_register_read),
    .command_kernel_read(command_kernel_read),
    .command_history_read(command_history_read),
    .command_bad(command_bad),
    .command_opcode(command_opcode),
    .command_unit(command_unit),
    .command_lane(command_lane),
    .command_top(command_top),
    .command_address(command_address),
    .command_data(command_data),
    .command_bad_parameters(command_bad_parameters),
    .kernel_wdata(kernel_wdata)
  );

  // command execution
  logic [LANES-1:0]                 busy;
  logic [7:0]                       round;
  logic                             score_dropped;
  logic                             event_dropped;
  logic [LANES-1:0]                 start;
  logic [LANES-1:0][DELAY_BITS-1:0] delay;
  logic [7:0]                       window_length_m1;
  logic [15:0]                      windows_m1;
  logic [LANES-1:0]                 kernel_write;
  logic [LANES-1:0]                 kernel_read;
  logic [LANES-1:0]                 history_read;
  logic [7:0]                       memory_address;
  logic [LANES-1:0]                 cfg_valid;
  logic                             cfg_write;
  logic [7:0]                       cfg_addr;
  logic [31:0]                      cfg_wdata;
  logic                             readback_busy;
  logic                             readback_request;
  logic                             readback_now;
  logic [31:0]                      readback_register;
  logic                             error_dropped;
  logic                             error_request;
  logic [ERROR_ENTRY_BITS-1:0]      error_entry;

  qrd_config u_config (
    .clk(core_clock),
    .rst_n(rst_n),
    .command_trigger(command_trigger),
    .command_kernel_write(command_kernel_write),
    .command_register_write(command_register_write),
    .command_register_read(command_register_read),
    .command_kernel_read(command_kernel_read),
    .command_history_read(command_history_read),
    .command_bad(command_bad),
    .command_opcode(command_opcode),
    .command_unit(command_unit),
    .command_lane(command_lane),
    .command_top(command_top),
    .command_address(command_address),
    .command_data(command_data),
    .command_bad_parameters(command_bad_parameters),
    .busy(busy),
    .round(round),
    .score_dropped(score_dropped),
    .event_dropped(event_dropped),
    .start(start),
    .delay(delay),
    .window_length_m1(window_length_m1),
    .windows_m1(windows_m1),
    .kernel_write(kernel_write),
    .kernel_read(kernel_read),
    .history_read(history_read),
    .memory_address(memory_address),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .readback_busy(readback_busy),
    .readback_request(readback_request),
    .readback_now(readback_now),
    .readback_register(readback_register),
    .error_dropped(error_dropped),
    .error_request(error_request),
    .error_entry(error_entry)
  );

  // memory controllers
  logic [LANES-1:0]                        kernel_ce;
  logic [LANES-1:0]                        kernel_we;
  logic [LANES-1:0][7:0]                   kernel_addr;
  logic [LANES-1:0][KERNEL_BITS-1:0]       kernel_rdata;
  logic [LANES-1:0]                        kernel_done;
  logic [LANES-1:0]                        ctl_arm;
  logic [LANES-1:0]                        ctl_valid;
  logic [LANES-1:0]                        ctl_first;
  logic [LANES-1:0]                        ctl_last;
  logic [LANES-1:0]                        history_ce;
  logic [LANES-1:0]                        history_we;
  logic [LANES-1:0][7:0]                   history_addr;
  logic [LANES-1:0][HISTORY_BITS-1:0]      history_rdata;
  logic [LANES-1:0]                        history_done;
  logic [LANES-1:0]                        res_valid;
  logic [LANES-1:0][TONES-1:0]             res_outcome;
  logic [LANES-1:0][SCORE_BITS*TONES-1:0]  res_score;
  logic [LANES-1:0][SCORE_BITS*TONES-1:0]  lane_scores;

  for (genvar l = 0; l < LANES; l++) begin : gen_column
    qrd_kernel_ctrl u_kernel_ctrl (
      .clk(core_clock),
      .rst_n(rst_n),
      .start(start[l]),
      .delay(delay[l]),
      .window_length_m1(window_length_m1),
      .windows_m1(windows_m1),
      .write(kernel_write[l]),
      .read(kernel_read[l]),
      .address(memory_address),
      .sram_ce(kernel_ce[l]),
      .sram_we(kernel_we[l]),
      .sram_addr(kernel_addr[l]),
      .read_done(kernel_done[l]),
      .ctl_arm(ctl_arm[l]),
      .ctl_valid(ctl_valid[l]),
      .ctl_first(ctl_first[l]),
      .ctl_last(ctl_last[l])
    );

    qrd_history_ctrl u_history_ctrl (
      .clk(core_clock),
      .rst_n(rst_n),
      .write(res_valid[l]),
      .round(round),
      .read(history_read[l]),
      .index(memory_address),
      .sram_ce(history_ce[l]),
      .sram_we(history_we[l]),
      .sram_addr(history_addr[l]),
      .read_done(history_done[l])
    );
  end

  // kernel macros
  sram_kernel u_kernel_ram0 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(kernel_ce[0]),
    .we(kernel_we[0]),
    .addr(kernel_addr[0]),
    .wdata(kernel_wdata),
    .rdata(kernel_rdata[0])
  );

  sram_kernel u_kernel_ram1 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(kernel_ce[1]),
    .we(kernel_we[1]),
    .addr(kernel_addr[1]),
    .wdata(kernel_wdata),
    .rdata(kernel_rdata[1])
  );

  sram_kernel u_kernel_ram2 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(kernel_ce[2]),
    .we(kernel_we[2]),
    .addr(kernel_addr[2]),
    .wdata(kernel_wdata),
    .rdata(kernel_rdata[2])
  );

  sram_kernel u_kernel_ram3 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(kernel_ce[3]),
    .we(kernel_we[3]),
    .addr(kernel_addr[3]),
    .wdata(kernel_wdata),
    .rdata(kernel_rdata[3])
  );

  // history macros
  sram_history u_history_ram0 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(history_ce[0]),
    .we(history_we[0]),
    .addr(history_addr[0]),
    .wdata(HISTORY_BITS'(lane_scores[0])),
    .rdata(history_rdata[0])
  );

  sram_history u_history_ram1 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(history_ce[1]),
    .we(history_we[1]),
    .addr(history_addr[1]),
    .wdata(HISTORY_BITS'(lane_scores[1])),
    .rdata(history_rdata[1])
  );

  sram_history u_history_ram2 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(history_ce[2]),
    .we(history_we[2]),
    .addr(history_addr[2]),
    .wdata(HISTORY_BITS'(lane_scores[2])),
    .rdata(history_rdata[2])
  );

  sram_history u_history_ram3 (
    .clk(core_clock),
    .scan_en(scan_en),
    .ce(history_ce[3]),
    .we(history_we[3]),
    .addr(history_addr[3]),
    .wdata(HISTORY_BITS'(lane_scores[3])),
    .rdata(history_rdata[3])
  );

  // lanes
  logic [LANES-1:0]          cfg_rvalid;
  logic [LANES-1:0][31:0]    cfg_rdata;
  logic [LANES-1:0]          res_status;

  qrd_lane u_lane0 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clock[0]),
    .adc_rst_n(adc_rst_n0),
    .adc_data(adc_data0),
    .kernel_data(kernel_rdata[0][KERNEL_USED_BITS-1:0]),
    .ctl_arm(ctl_arm[0]),
    .ctl_valid(ctl_valid[0]),
    .ctl_first(ctl_first[0]),
    .ctl_last(ctl_last[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .res_valid(res_valid[0]),
    .res_outcome(res_outcome[0]),
    .res_score(res_score[0]),
    .res_status(res_status[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[TOP_OWN_CHAINS + LANE_CHAINS * 0 +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_OWN_CHAINS + LANE_CHAINS * 0 +: LANE_CHAINS])
  );

  qrd_lane u_lane1 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clock[1]),
    .adc_rst_n(adc_rst_n1),
    .adc_data(adc_data1),
    .kernel_data(kernel_rdata[1][KERNEL_USED_BITS-1:0]),
    .ctl_arm(ctl_arm[1]),
    .ctl_valid(ctl_valid[1]),
    .ctl_first(ctl_first[1]),
    .ctl_last(ctl_last[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .res_valid(res_valid[1]),
    .res_outcome(res_outcome[1]),
    .res_score(res_score[1]),
    .res_status(res_status[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[TOP_OWN_CHAINS + LANE_CHAINS * 1 +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_OWN_CHAINS + LANE_CHAINS * 1 +: LANE_CHAINS])
  );

  qrd_lane u_lane2 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clock[2]),
    .adc_rst_n(adc_rst_n2),
    .adc_data(adc_data2),
    .kernel_data(kernel_rdata[2][KERNEL_USED_BITS-1:0]),
    .ctl_arm(ctl_arm[2]),
    .ctl_valid(ctl_valid[2]),
    .ctl_first(ctl_first[2]),
    .ctl_last(ctl_last[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .res_valid(res_valid[2]),
    .res_outcome(res_outcome[2]),
    .res_score(res_score[2]),
    .res_status(res_status[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[TOP_OWN_CHAINS + LANE_CHAINS * 2 +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_OWN_CHAINS + LANE_CHAINS * 2 +: LANE_CHAINS])
  );

  qrd_lane u_lane3 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clock[3]),
    .adc_rst_n(adc_rst_n3),
    .adc_data(adc_data3),
    .kernel_data(kernel_rdata[3][KERNEL_USED_BITS-1:0]),
    .ctl_arm(ctl_arm[3]),
    .ctl_valid(ctl_valid[3]),
    .ctl_first(ctl_first[3]),
    .ctl_last(ctl_last[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .res_valid(res_valid[3]),
    .res_outcome(res_outcome[3]),
    .res_score(res_score[3]),
    .res_status(res_status[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[TOP_OWN_CHAINS + LANE_CHAINS * 3 +: LANE_CHAINS]),
    .scan_out(scan_out[TOP_OWN_CHAINS + LANE_CHAINS * 3 +: LANE_CHAINS])
  );

  // event former
  logic                         event_request;
  logic [EVENT_ENTRY_BITS-1:0]  event_entry;
  logic                         event_room;
  logic                         scores_request;
  logic [SCORES_ENTRY_BITS-1:0] scores_entry;
  logic                         scores_room;
  logic                         round_soon;

  qrd_event_former u_event_former (
    .clk(core_clock),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .start(start),
    .window_last(ctl_last),
    .windows_m1(windows_m1),
    .res_valid(res_valid),
    .res_outcome(res_outcome),
    .res_score(res_score),
    .res_status(res_status),
    .event_room(event_room),
    .scores_room(scores_room),
    .round_soon(round_soon),
    .outcome_valid(outcome_valid),
    .outcome_data(outcome_data),
    .event_request(event_request),
    .event_entry(event_entry),
    .scores_request(scores_request),
    .scores_entry(scores_entry),
    .event_dropped(event_dropped),
    .score_dropped(score_dropped),
    .busy(busy),
    .round(round),
    .lane_scores(lane_scores)
  );

  // readback and decoder stream
  logic                   readback_ready;
  logic                   readback_three_beats;
  logic [63:0]            readback_header;
  logic [KERNEL_BITS-1:0] readback_data;
  logic                   readback_sent;
  logic                   readback_release;

  qrd_readback u_readback (
    .clk(core_clock),
    .rst_n(rst_n),
    .request(readback_request),
    .request_now(readback_now),
    .register_data(readback_register),
    .request_opcode(command_opcode),
    .request_address(command_address),
    .request_unit(command_unit),
    .lane_rvalid(cfg_rvalid),
    .lane_rdata(cfg_rdata),
    .kernel_done(kernel_done),
    .kernel_rdata(kernel_rdata),
    .history_done(history_done),
    .history_rdata(history_rdata),
    .sent(readback_sent),
    .release_slot(readback_release),
    .busy(readback_busy),
    .ready(readback_ready),
    .three_beats(readback_three_beats),
    .header(readback_header),
    .data(readback_data)
  );

  qrd_output_arbiter u_arbiter (
    .clk(core_clock),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .round_soon(round_soon),
    .event_request(event_request),
    .event_entry(event_entry),
    .event_room(event_room),
    .scores_request(scores_request),
    .scores_entry(scores_entry),
    .scores_room(scores_room),
    .error_request(error_request),
    .error_entry(error_entry),
    .error_dropped(error_dropped),
    .readback_ready(readback_ready),
    .readback_three_beats(readback_three_beats),
    .readback_header(readback_header),
    .readback_data(readback_data),
    .readback_sent(readback_sent),
    .readback_release(readback_release),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_OWN_CHAINS-1:0] = '0;

endmodule
