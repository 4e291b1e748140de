// Command execution and top registers.
// Each framed command is executed in the cycle after the receiver registers it: triggers are checked and
// started, kernel and history accesses and lane register requests are dispatched, top registers are read
// and written, and every rejection becomes an error packet. Nothing here waits, so a command that cannot
// be served is rejected in that cycle.
module qrd_config
  import qrd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 command_trigger,
  input  logic                                 command_kernel_write,
  input  logic                                 command_register_write,
  input  logic                                 command_register_read,
  input  logic                                 command_kernel_read,
  input  logic                                 command_history_read,
  input  logic                                 command_bad,
  input  logic [7:0]                           command_opcode,
  input  logic [2:0]                           command_unit,
  input  logic [LANES-1:0]                     command_lane,
  input  logic                                 command_top,
  input  logic [7:0]                           command_address,
  input  logic [31:0]                          command_data,
  input  logic                                 command_bad_parameters,
  input  logic [LANES-1:0]                     busy,
  input  logic [7:0]                           round,
  input  logic                                 score_dropped,
  input  logic                                 event_dropped,
  output logic [LANES-1:0]                     start,
  output logic [LANES-1:0][DELAY_BITS-1:0]     delay,
  output logic [7:0]                           window_length_m1,
  output logic [15:0]                          windows_m1,
  output logic [LANES-1:0]                     kernel_write,
  output logic [LANES-1:0]                     kernel_read,
  output logic [LANES-1:0]                     history_read,
  output logic [7:0]                           memory_address,
  output logic [LANES-1:0]                     cfg_valid,
  output logic                                 cfg_write,
  output logic [7:0]                           cfg_addr,
  output logic [31:0]                          cfg_wdata,
  input  logic                                 readback_busy,
  output logic                                 readback_request,
  output logic                                 readback_now,
  output logic [31:0]                          readback_register,
  input  logic                                 error_dropped,
  output logic                                 error_request,
  output logic [ERROR_ENTRY_BITS-1:0]          error_entry
);

  logic lane_busy;

  assign lane_busy = |(busy & command_lane);

  // trigger checks
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic [PAIRS-1:0] far;
  logic [PAIRS-1:0] far_next;
  logic [PAIRS-1:0] pair_masked;
  logic             spread_bad;
  logic             any_busy;
  logic             trigger_accept;
  logic             trigger_busy;
  logic             trigger_invalid;

  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          pair_masked[pair] = command_data[i] && command_data[j];
          pair++;
        end
      end
    end
  end

  assign spread_bad = |(pair_masked & far);

  assign any_busy = |busy;
  assign trigger_busy = command_trigger && any_busy;
  assign trigger_invalid = command_trigger && !any_busy && (command_bad_parameters || spread_bad);
  assign trigger_accept = command_trigger && !any_busy && !command_bad_parameters && !spread_bad;

  assign start = {LANES{trigger_accept}} & command_data[LANES-1:0];
  assign windows_m1 = command_data[31:16];

  // rejections
  logic busy_reject;
  logic readback_reject;
  logic error;

  assign busy_reject = (command_kernel_write || command_kernel_read || (command_register_write && !command_top))
                       && lane_busy;
  assign readback_reject = (command_register_read || command_history_read || (command_kernel_read && !lane_busy))
                           && readback_busy;
  assign error = command_bad || trigger_busy || trigger_invalid || busy_reject || readback_reject;

  // dispatch
  logic lane_register_write;
  logic lane_register_read;
  logic top_register_write;

  assign lane_register_write = command_register_write && !command_top && !lane_busy;
  assign lane_register_read = command_register_read && !command_top && !readback_busy;
  assign top_register_write = command_register_write && command_top;

  assign kernel_write = command_lane & {LANES{command_kernel_write && !lane_busy}};
  assign kernel_read = command_lane & {LANES{command_kernel_read && !lane_busy && !readback_busy}};
  assign history_read = command_lane & {LANES{command_history_read && !readback_busy}};
  assign memory_address = command_address;

  assign readback_request = (command_register_read || (command_kernel_read && !lane_busy) || command_history_read)
                          && !readback_busy;
  assign readback_now = command_register_read && command_top;

  // lane register requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
    end else begin
      cfg_valid <= command_lane & {LANES{lane_register_write || lane_register_read}};
      if (lane_register_write || lane_register_read) begin
        cfg_write <= command_register_write;
        cfg_addr <= command_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_register_write) begin
      cfg_wdata <= command_data;
    end
  end

  // readout length
  always_ff @(posedge clk) begin
    if (trigger_accept) begin
      window_length_m1 <= command_data[15:8];
    end
  end

  // delays and their pairwise spread
  logic [LANES-1:0][DELAY_BITS-1:0] delay_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      delay_next[l] = delay[l];
      if (top_register_write && (command_address == REG_DELAY0 + 8'(l))) begin
        delay_next[l] = command_data[DELAY_BITS-1:0];
      end
    end
  end

  // The spread flags are registered from the next delays so that a trigger right after a delay write
  // sees the new values without a subtractor in its own cycle.
  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          far_next[pair] = ({1'b0, delay_next[i]} > {1'b0, delay_next[j]} + 5'd3)
                        || ({1'b0, delay_next[j]} > {1'b0, delay_next[i]} + 5'd3);
          pair++;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
      far <= '0;
    end else begin
      delay <= delay_next;
      far <= far_next;
    end
  end

  // status and counters
  logic [7:0]              status;
  logic [7:0]              status_set;
  logic [7:0]              status_clear;
  logic [COUNTER_BITS-1:0] trigger_rejects;
  logic [COUNTER_BITS-1:0] score_drops;
  logic [COUNTER_BITS-1:0] event_drops;
  logic [COUNTER_BITS-1:0] readback_rejects;

  assign status_set = {error_dropped, trigger_invalid, event_dropped, score_dropped,
                       command_bad, readback_reject, busy_reject, trigger_busy};
  assign status_clear = (top_register_write && (command_address == REG_STATUS)) ? command_data[7:0] : 8'd0;

  // A clearing write and an event in the same cycle leave a count of one, and a sticky bit that is set and
  // written in one cycle stays set, so no event is lost to a write.
  function automatic logic [COUNTER_BITS-1:0] count_next(
    input logic [COUNTER_BITS-1:0] count,
    input logic                    clear,
    input logic                    increment
  );
    logic [COUNTER_BITS-1:0] base;
    base = clear ? '0 : count;
    if (increment && (base != '1)) begin
      base = base + 1'b1;
    end
    return base;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      trigger_rejects <= '0;
      score_drops <= '0;
      event_drops <= '0;
      readback_rejects <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      trigger_rejects <= count_next(trigger_rejects,
                                    top_register_write && (command_address == REG_TRIGGER_REJECTS), trigger_busy);
      score_drops <= count_next(score_drops,
                                top_register_write && (command_address == REG_SCORE_DROPS), score_dropped);
      event_drops <= count_next(event_drops,
                                top_register_write && (command_address == REG_EVENT_DROPS), event_dropped);
      readback_rejects <= count_next(readback_rejects,
                                     top_register_write && (command_address == REG_READBACK_REJECTS), readback_reject);
    end
  end

  // top register read
  always_comb begin
    readback_register = '0;
    case (command_address)
      REG_ID: readback_register = DESIGN_ID;
      REG_STATUS: readback_register = 32'(status);
      REG_BUSY: readback_register = 32'(busy);
      REG_ROUND: readback_register = 32'(round);
      REG_TRIGGER_REJECTS: readback_register = 32'(trigger_rejects);
      REG_SCORE_DROPS: readback_register = 32'(score_drops);
      REG_EVENT_DROPS: readback_register = 32'(event_drops);
      REG_READBACK_REJECTS: readback_register = 32'(readback_rejects);
      default: ;
    endcase
    for (int l = 0; l < LANES; l++) begin
      if (command_address == REG_DELAY0 + 8'(l)) begin
        readback_register = 32'(delay[l]);
      end
    end
  end

  // error packets
  logic [7:0] error_code;

  always_comb begin
    if (command_bad) begin
      error_code = ERR_BAD_PACKET;
    end else if (trigger_busy) begin
      error_code = ERR_BUSY_TRIGGER;
    end else if (command_trigger && command_bad_parameters) begin
      error_code = ERR_BAD_TRIGGER;
    end else if (command_trigger) begin
      error_code = ERR_DELAY_SPREAD;
    end else if (busy_reject) begin
      error_code = ERR_BUSY_LANE;
    end else begin
      error_code = ERR_READBACK_FULL;
    end
  end

  assign error_request = error;
  assign error_entry = {error_code, command_unit, command_opcode};

endmodule
