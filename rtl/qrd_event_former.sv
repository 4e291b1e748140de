// Round collection and event forming.
// Each lane's result is registered as it arrives, and once every lane in the readout's mask has delivered,
// the round is formed in the next cycle: the outcome word goes out on the outcome bus, and the event and
// scores packets are offered to their queues in that same cycle. Per lane we keep the outcome last sent
// to the decoder as the event reference and a count of the rounds that the next event covers, so a dropped
// event only widens the next one.
module qrd_event_former
  import qrd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  core_rst_n,
  input  logic                                  scan_mode,
  input  logic [LANES-1:0]                      start,
  input  logic [LANES-1:0]                      window_last,
  input  logic [15:0]                           windows_m1,
  input  logic [LANES-1:0]                      res_valid,
  input  logic [LANES-1:0][TONES-1:0]           res_outcome,
  input  logic [LANES-1:0][SCORE_BITS*TONES-1:0] res_score,
  input  logic [LANES-1:0]                      res_status,
  input  logic                                  event_room,
  input  logic                                  scores_room,
  output logic                                  outcome_valid,
  output logic [OUTCOME_BITS-1:0]               outcome_data,
  output logic                                  event_request,
  output logic [EVENT_ENTRY_BITS-1:0]           event_entry,
  output logic                                  round_soon,
  output logic                                  scores_request,
  output logic [SCORES_ENTRY_BITS-1:0]          scores_entry,
  output logic                                  event_dropped,
  output logic                                  score_dropped,
  output logic [LANES-1:0]                      busy,
  output logic [7:0]                            round,
  output logic [LANES-1:0][SCORE_BITS*TONES-1:0] lane_scores
);

  logic [LANES-1:0]                   mask;
  logic [15:0]                        rounds_left;
  logic [LANES-1:0]                   arrived;
  logic [LANES-1:0][TONES-1:0]        outcome;
  logic [LANES-1:0][TONES-1:0]        reference;
  logic [LANES-1:0]                   marked;
  logic [LANES-1:0][COVERED_BITS-1:0] covered;
  logic                               outcome_valid_register;

  // result capture
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (res_valid[l]) begin
        outcome[l] <= res_outcome[l];
        marked[l] <= res_status[l];
        lane_scores[l] <= res_score[l];
      end
    end
  end

  // round words
  logic                               complete;
  logic [LANES-1:0]                   arrived_next;
  logic                               complete_next;
  logic [OUTCOME_BITS-1:0]            outcome_word;
  logic [OUTCOME_BITS-1:0]            event_word;
  logic [LANES-1:0][COVERED_BITS-1:0] counts;
  logic [LANES-1:0]                   reported;

  // Completion is registered along with the arrivals, so the heavy queue write enables start at a flop.
  assign arrived_next = (complete ? '0 : arrived) | (res_valid & mask);
  assign complete_next = (mask != '0) && ((arrived_next | ~mask) == '1);

  // A marked lane's outcome is undefined, so its event bits stay 0 and it counts as not reported.
  assign reported = mask & ~marked;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      outcome_word[TONES*l +: TONES] = mask[l] ? outcome[l] : '0;
      event_word[TONES*l +: TONES] = reported[l] ? (outcome[l] ^ reference[l]) : '0;
      counts[l] = reported[l] ? covered[l] : '0;
    end
  end

  // Round forecast. A lane's result for a window rises at its pins 8 edges after the edge that loads the column's
  // ctl_last for the window's last cycle (the lane's boundary register, then results at E + 7), so a shift register of
  // each column's ctl_last tells one and two cycles ahead which results will arrive. round_soon, registered, is high
  // in every cycle before an edge at which a round is formed, and in the cycle before that: at each of the next two
  // edges every masked lane has then delivered or delivers. It lies among flops beside the arbiter, which holds back
  // the start of a scores packet on it.
  logic [LANES-1:0][6:0] window_age;
  logic [LANES-1:0]      due_next;
  logic [LANES-1:0]      due_after;

  for (genvar l = 0; l < LANES; l++) begin : gen_due
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_age[l] <= '0;
      end else begin
        window_age[l] <= {window_age[l][5:0], window_last[l]};
      end
    end

    assign due_next[l] = window_age[l][6];
    assign due_after[l] = window_age[l][5];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_soon <= 1'b0;
    end else begin
      round_soon <= (mask != '0) && (((complete_next ? '0 : arrived_next) | due_next | due_after | ~mask) == '1);
    end
  end

`ifndef SYNTHESIS
  // The forecast relies on the lanes' fixed result latency, which this check holds in every simulation run.
  logic [LANES-1:0] due_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_now <= '0;
    end else begin
      due_now <= due_next;
      assert ((res_valid & mask) == (due_now & mask))
        else $error("lane result off its forecast: res_valid %b, forecast %b, mask %b", res_valid, due_now, mask);
    end
  end
`endif

  assign event_request = complete;
  assign scores_request = complete;
  assign event_entry = {round, counts, mask & marked, mask, event_word, outcome_word};
  assign scores_entry = {round, mask & marked, mask, lane_scores};
  assign busy = mask;

  // readout and round state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
      rounds_left <= '0;
      arrived <= '0;
      complete <= 1'b0;
      round <= '0;
      reference <= '0;
      covered <= {LANES{COVERED_BITS'(1)}};
      outcome_valid_register <= 1'b0;
      outcome_data <= '0;
      event_dropped <= 1'b0;
      score_dropped <= 1'b0;
    end else begin
      arrived <= arrived_next;
      complete <= complete_next;
      outcome_valid_register <= complete;
      event_dropped <= complete && !event_room;
      score_dropped <= complete && !scores_room;

      if (start != '0) begin
        mask <= start;
        rounds_left <= windows_m1;
      end else if (complete) begin
        if (rounds_left == 16'd0) begin
          mask <= '0;
        end
        rounds_left <= rounds_left - 1'b1;
      end

      if (complete) begin
        outcome_data <= outcome_word;
        round <= round + 1'b1;
      end

      // Covered holds the pending count plus one, saturating at 255. The queue's room depends on dec_ready
      // late in the cycle, so it selects between two prepared values.
      for (int l = 0; l < LANES; l++) begin
        if (complete && mask[l]) begin
          if (event_room && !marked[l]) begin
            reference[l] <= outcome[l];
            covered[l] <= COVERED_BITS'(1);
          end else if (covered[l] != '1) begin
            covered[l] <= covered[l] + 1'b1;
          end
        end
      end
    end
  end

  // Port gate, as at the sequencer port: the pin drops the valid in the cycle the reset asserts, and a copy of the
  // reset synchronizer beside the port holds it low until the second edge after the release, by which edge the
  // synchronous reset has cleared the valid register.
  logic port_rst_n;

  reset_sync_kept u_port_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(port_rst_n)
  );

  assign outcome_valid = outcome_valid_register & core_rst_n & port_rst_n;

endmodule
