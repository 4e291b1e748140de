// Decoder stream arbiter.
// Packets wait in their own queues and are sent whole through the port slice, chosen at each packet boundary
// in the order terminator, marker, event, error, scores, readback. The terminator and marker go out once
// after every reset. An event that arrives while the stream is free goes into the output register in the
// cycle it is formed, and any other packet starts only with the output register and the slice empty, so
// that nothing an event outranks is held there through a stall. A scores packet (up to 5 beats) does not
// start while the event former can form a round at the edge that loads its first beat or at the next one
// (round_soon), so it holds an event back by at most 2 cycles, as a 3-beat readback packet can. The readback
// packet waits behind the held scores packet, and the 1-beat error packet holds no event back.
module qrd_output_arbiter
  import qrd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         core_rst_n,
  input  logic                         scan_mode,
  input  logic                         round_soon,
  input  logic                         event_request,
  input  logic [EVENT_ENTRY_BITS-1:0]  event_entry,
  output logic                         event_room,
  input  logic                         scores_request,
  input  logic [SCORES_ENTRY_BITS-1:0] scores_entry,
  output logic                         scores_room,
  input  logic                         error_request,
  input  logic [ERROR_ENTRY_BITS-1:0]  error_entry,
  output logic                         error_dropped,
  input  logic                         readback_ready,
  input  logic                         readback_three_beats,
  input  logic [63:0]                  readback_header,
  input  logic [KERNEL_BITS-1:0]       readback_data,
  output logic                         readback_sent,
  output logic                         readback_release,
  output logic                         dec_valid,
  input  logic                         dec_ready,
  output logic [63:0]                  dec_data,
  output logic                         dec_last
);

  localparam int KIND_EVENT = 0;
  localparam int KIND_ERROR = 1;
  localparam int KIND_SCORES = 2;
  localparam int KIND_READBACK = 3;
  localparam int KINDS = 4;

  logic [KINDS-1:0] sent;
  logic [KINDS-1:0] last_in_output;
  logic [KINDS-1:0] released;
  logic             error_room;

  // queues
  logic                         event_waiting;
  logic [EVENT_ENTRY_BITS-1:0]  event_head;
  logic                         scores_waiting;
  logic [SCORES_ENTRY_BITS-1:0] scores_head;
  logic                         error_waiting;
  logic [ERROR_ENTRY_BITS-1:0]  error_head;

  qrd_packet_queue #(
    .WIDTH(EVENT_ENTRY_BITS),
    .DEPTH(EVENT_QUEUE_DEPTH)
  ) u_event_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(event_request),
    .push_data(event_entry),
    .sent(sent[KIND_EVENT]),
    .last_in_output(last_in_output[KIND_EVENT]),
    .release_head(released[KIND_EVENT]),
    .room(event_room),
    .waiting(event_waiting),
    .head(event_head)
  );

  qrd_packet_queue #(
    .WIDTH(SCORES_ENTRY_BITS),
    .DEPTH(SCORES_QUEUE_DEPTH)
  ) u_scores_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(scores_request),
    .push_data(scores_entry),
    .sent(sent[KIND_SCORES]),
    .last_in_output(last_in_output[KIND_SCORES]),
    .release_head(released[KIND_SCORES]),
    .room(scores_room),
    .waiting(scores_waiting),
    .head(scores_head)
  );

  qrd_packet_queue #(
    .WIDTH(ERROR_ENTRY_BITS),
    .DEPTH(ERROR_QUEUE_DEPTH)
  ) u_error_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(error_request),
    .push_data(error_entry),
    .sent(sent[KIND_ERROR]),
    .last_in_output(last_in_output[KIND_ERROR]),
    .release_head(released[KIND_ERROR]),
    .room(error_room),
    .waiting(error_waiting),
    .head(error_head)
  );

  // error drops, counted a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_dropped <= 1'b0;
    end else begin
      error_dropped <= error_request && !error_room;
    end
  end

  assign readback_sent = sent[KIND_READBACK];
  assign readback_release = released[KIND_READBACK];

  // entry fields
  logic [EVENT_ENTRY_BITS-1:0]                   event_current;
  logic [7:0]                                    event_round;
  logic [COVERED_BITS*LANES-1:0]                 event_counts;
  logic [LANES-1:0]                              event_mask;
  logic [LANES-1:0]                              event_marked;
  logic [OUTCOME_BITS-1:0]                       event_word;
  logic [OUTCOME_BITS-1:0]                       event_outcome;
  logic [7:0]                                    scores_round;
  logic [LANES-1:0]                              scores_mask;
  logic [LANES-1:0]                              scores_marked;
  logic [LANES-1:0][SCORE_BITS*TONES-1:0]        scores_lanes;
  logic [7:0]                                    error_code;
  logic [2:0]                                    error_unit;
  logic [7:0]                                    error_opcode;

  // An event formed while its queue is empty is read from the push side.
  assign event_current = event_waiting ? event_head : event_entry;
  assign {event_round, event_counts, event_marked, event_mask, event_word, event_outcome} = event_current;
  assign {scores_round, scores_marked, scores_mask, scores_lanes} = scores_head;
  assign {error_code, error_unit, error_opcode} = error_head;

  // packet choice
  logic             terminator_pending;
  logic             marker_pending;
  logic             active;
  logic [KINDS-1:0] active_kind;
  logic [1:0]       beat;   // stays at 2 through the later beats of a scores packet
  logic [LANES-1:0] lanes_left;
  logic [KINDS-1:0] out_release;
  logic             dec_valid_register;
  logic [63:0]      stage_data;
  logic             stage_last;

  logic             slice_ready;
  logic             slice_empty;
  logic [KINDS-1:0] slice_done;
  logic             choose;
  logic             choose_lower;
  logic             take_terminator;
  logic             take_marker;
  logic [KINDS-1:0] take;
  logic [KINDS-1:0] kind;

  assign choose = !active && !terminator_pending && !marker_pending;
  assign choose_lower = choose && !dec_valid_register && slice_empty;
  assign take_terminator = !active && terminator_pending;
  assign take_marker = !active && !terminator_pending && marker_pending;
  assign take[KIND_EVENT] = choose && (event_waiting || event_request);
  assign take[KIND_ERROR] = choose_lower && !take[KIND_EVENT] && error_waiting;
  assign take[KIND_SCORES] = choose_lower && !take[KIND_EVENT] && !error_waiting && scores_waiting && !round_soon;
  assign take[KIND_READBACK] = choose_lower && !take[KIND_EVENT] && !error_waiting && !scores_waiting
                               && readback_ready;
  assign kind = active ? active_kind : take;

  // next beat
  logic [LANES-1:0]              lowest_lane;
  logic [SCORE_BITS*TONES-1:0]   lane_beat;
  logic                          beat_valid;
  logic                          beat_last;
  logic [63:0]                   beat_data;

  assign lowest_lane = lanes_left & (~lanes_left + 1'b1);

  always_comb begin
    lane_beat = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_beat = lane_beat | ({(SCORE_BITS * TONES){lowest_lane[l]}} & scores_lanes[l]);
    end
  end

  always_comb begin
    beat_valid = 1'b1;
    beat_last = 1'b1;
    beat_data = '0;
    if (take_terminator) begin
      beat_data = {PKT_TERMINATOR, 56'd0};
    end else if (take_marker) begin
      beat_data = {PKT_MARKER, 56'd0};
    end else if (kind[KIND_EVENT]) begin
      beat_last = beat != 2'd0;
      if (beat == 2'd0) begin
        beat_data = {PKT_EVENT, event_round, event_counts, (16 - 2 * LANES)'(0), event_marked, event_mask};
      end else begin
        beat_data = {32'd0, 16'(event_outcome), 16'(event_word)};
      end
    end else if (kind[KIND_ERROR]) begin
      beat_data = {PKT_ERROR, error_code, 13'd0, error_unit, 24'd0, error_opcode};
    end else if (kind[KIND_SCORES]) begin
      beat_last = (beat != 2'd0) && ((lanes_left & ~lowest_lane) == '0);
      if (beat == 2'd0) begin
        beat_data = {PKT_SCORES, scores_round, (48 - 2 * LANES)'(0), scores_marked, scores_mask};
      end else begin
        beat_data = 64'(lane_beat);
      end
    end else if (kind[KIND_READBACK]) begin
      beat_last = (beat == 2'd2) || ((beat == 2'd1) && !readback_three_beats);
      if (beat == 2'd0) begin
        beat_data = readback_header;
      end else if (beat == 2'd1) begin
        beat_data = readback_data[63:0];
      end else begin
        beat_data = readback_data[127:64];
      end
    end else begin
      beat_valid = 1'b0;
    end
  end

  // output register
  // The slice reports a packet's departure a cycle late, so dec_ready reaches neither the queues nor the
  // event former. The place is free at once, and a full queue may overwrite it in the same cycle.
  logic             load;

  assign load = !dec_valid_register || slice_ready;
  assign sent = (load && beat_last) ? kind : '0;
  assign last_in_output = slice_done;
  assign released = slice_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terminator_pending <= 1'b1;
      marker_pending <= 1'b1;
      active <= 1'b0;
      active_kind <= '0;
      beat <= '0;
      lanes_left <= '0;
      out_release <= '0;
      dec_valid_register <= 1'b0;
      stage_data <= '0;
      stage_last <= 1'b0;
    end else if (load) begin
      dec_valid_register <= beat_valid;
      stage_data <= beat_data;
      stage_last <= beat_last;
      out_release <= (beat_valid && beat_last) ? kind : '0;
      if (take_terminator) begin
        terminator_pending <= 1'b0;
      end
      if (take_marker) begin
        marker_pending <= 1'b0;
      end
      if (beat_valid) begin
        active <= !beat_last;
        active_kind <= kind;
        if (beat_last) begin
          beat <= 2'd0;
        end else if (beat != 2'd2) begin
          beat <= beat + 1'b1;
        end
      end
      if (kind[KIND_SCORES]) begin
        lanes_left <= (beat == 2'd0) ? scores_mask : (lanes_left & ~lowest_lane);
      end
    end
  end

  // port slice
  qrd_dec_slice #(
    .TAG_BITS(KINDS)
  ) u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .in_valid(dec_valid_register),
    .in_ready(slice_ready),
    .in_data(stage_data),
    .in_last(stage_last),
    .in_tag(out_release),
    .done_tag(slice_done),
    .empty(slice_empty),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last)
  );

endmodule
