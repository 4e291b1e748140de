package qrd_pkg;

  // sizing
  parameter int TONES = 3;
  parameter int LANES = 4;

  // derived widths
  parameter int SAMPLE_BITS = 12;
  parameter int WEIGHT_BITS = 8;
  parameter int ACC_BITS = 32;
  parameter int SCORE_BITS = 16;
  parameter int KERNEL_BITS = 128;
  parameter int KERNEL_USED_BITS = TONES * 32;
  parameter int HISTORY_BITS = 64;
  parameter int OUTCOME_BITS = LANES * TONES;

  // scan chains
  parameter int LANE_CORE_CHAINS = 4;
  parameter int LANE_CHAINS = LANE_CORE_CHAINS + 1;
  parameter int TOP_OWN_CHAINS = 2;
  parameter int TOP_CHAINS = TOP_OWN_CHAINS + LANES * LANE_CHAINS;

  // sequencer opcodes
  parameter logic [7:0] OP_NOP = 8'h00;
  parameter logic [7:0] OP_TRIGGER = 8'h01;
  parameter logic [7:0] OP_KERNEL_WRITE = 8'h02;
  parameter logic [7:0] OP_REG_WRITE = 8'h03;
  parameter logic [7:0] OP_REG_READ = 8'h04;
  parameter logic [7:0] OP_KERNEL_READ = 8'h05;
  parameter logic [7:0] OP_HISTORY_READ = 8'h06;

  // decoder packet types
  parameter logic [7:0] PKT_MARKER = 8'h80;
  parameter logic [7:0] PKT_EVENT = 8'h81;
  parameter logic [7:0] PKT_SCORES = 8'h82;
  parameter logic [7:0] PKT_READBACK = 8'h83;
  parameter logic [7:0] PKT_ERROR = 8'h84;
  parameter logic [7:0] PKT_TERMINATOR = 8'h8F;

  // error codes
  parameter logic [7:0] ERR_BUSY_TRIGGER = 8'h01;
  parameter logic [7:0] ERR_BUSY_LANE = 8'h02;
  parameter logic [7:0] ERR_READBACK_FULL = 8'h03;
  parameter logic [7:0] ERR_BAD_PACKET = 8'h04;
  parameter logic [7:0] ERR_DELAY_SPREAD = 8'h05;
  parameter logic [7:0] ERR_BAD_TRIGGER = 8'h06;

  // register units
  parameter logic [2:0] UNIT_TOP = 3'd4;

  // top registers
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_STATUS = 8'h01;
  parameter logic [7:0] REG_BUSY = 8'h02;
  parameter logic [7:0] REG_ROUND = 8'h03;
  parameter logic [7:0] REG_TRIGGER_REJECTS = 8'h04;
  parameter logic [7:0] REG_SCORE_DROPS = 8'h05;
  parameter logic [7:0] REG_EVENT_DROPS = 8'h06;
  parameter logic [7:0] REG_READBACK_REJECTS = 8'h07;
  parameter logic [7:0] REG_DELAY0 = 8'h10;
  parameter logic [31:0] DESIGN_ID = 32'h5152_4400 | 32'(TONES);

  // top sizes
  parameter int DELAY_BITS = 4;
  parameter int COUNTER_BITS = 16;
  parameter int COVERED_BITS = 8;
  parameter int EVENT_QUEUE_DEPTH = 8;
  parameter int SCORES_QUEUE_DEPTH = 2;
  parameter int ERROR_QUEUE_DEPTH = 2;
  parameter int EVENT_ENTRY_BITS = 8 + COVERED_BITS * LANES + 2 * LANES + 2 * OUTCOME_BITS;
  parameter int SCORES_ENTRY_BITS = 8 + 2 * LANES + LANES * SCORE_BITS * TONES;
  parameter int ERROR_ENTRY_BITS = 8 + 3 + 8;

  // lane datapath
  parameter int DOT_BITS = 2 * ACC_BITS + 3;
  parameter int BOOTH_DIGITS = ACC_BITS / 2 + 1;
  parameter int SCORE_SHIFT_BITS = 6;
  parameter int TRACK_SHIFT_BITS = 5;

endpackage
