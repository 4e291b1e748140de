package qrd_pkg;

  // sizing
  parameter int TONES = 4;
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

endpackage
