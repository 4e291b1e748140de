// Lane register map: status, first sample, centroids, tone configuration and window sums.
// Requests are registered at the boundary and the read data one cycle later. A read of a tone's C0_I returns C0_I
// live and at the same edge copies that tone's C0_Q, C1_I and C1_Q into the lane's one readback copy, which the reads
// of those three addresses return, so a centroid pair read while the tracker moves it comes from one cycle.
module qrd_lane_registers
  import qrd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic [7:0]                        cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_rvalid,
  output logic [31:0]                       cfg_rdata,
  input  logic                              late,
  input  logic                              running,
  input  logic                              fill_error,
  input  logic                              marked_result,
  input  logic [2*SAMPLE_BITS-1:0]          first_sample,
  input  logic [ACC_BITS*TONES-1:0]         sum_i,
  input  logic [ACC_BITS*TONES-1:0]         sum_q,
  input  logic [TONES-1:0]                  move_c0,
  input  logic [TONES-1:0]                  move_c1,
  input  logic [ACC_BITS*TONES-1:0]         moved_c0_i,
  input  logic [ACC_BITS*TONES-1:0]         moved_c0_q,
  input  logic [ACC_BITS*TONES-1:0]         moved_c1_i,
  input  logic [ACC_BITS*TONES-1:0]         moved_c1_q,
  output logic [ACC_BITS*TONES-1:0]         c0_i,
  output logic [ACC_BITS*TONES-1:0]         c0_q,
  output logic [ACC_BITS*TONES-1:0]         c1_i,
  output logic [ACC_BITS*TONES-1:0]         c1_q,
  output logic [SCORE_SHIFT_BITS*TONES-1:0] score_shift,
  output logic [TRACK_SHIFT_BITS*TONES-1:0] track_shift,
  output logic                              centroid_changed
);

  // addresses, tone t at 0x10 + 8t
  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_FIRST_SAMPLE = 8'h01;
  localparam int TONE_BLOCK = 2;
  localparam logic [2:0] OFFSET_C0_I = 3'd0;
  localparam logic [2:0] OFFSET_C0_Q = 3'd1;
  localparam logic [2:0] OFFSET_C1_I = 3'd2;
  localparam logic [2:0] OFFSET_C1_Q = 3'd3;
  localparam logic [2:0] OFFSET_TONE_CONFIG = 3'd4;
  localparam logic [2:0] OFFSET_ACC_I = 3'd5;
  localparam logic [2:0] OFFSET_ACC_Q = 3'd6;

  logic                 request_valid;
  logic                 request_write;
  logic [7:0]           request_addr;
  logic [31:0]          request_data;
  logic                 write;
  logic                 read;
  logic [2:0]           offset;
  logic                 clear_fill;
  logic                 clear_marked;
  logic                 fill_sticky;
  logic                 marked_sticky;
  logic [TONES-1:0]     tone_hit;
  logic [TONES-1:0]     copy_select;
  logic [4*TONES-1:0]   centroid_write;
  logic [ACC_BITS-1:0]  copy_c0_q;
  logic [ACC_BITS-1:0]  copy_c1_i;
  logic [ACC_BITS-1:0]  copy_c1_q;
  logic [31:0]          read_value;

  // request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  assign write = request_valid & request_write;
  assign read = request_valid & ~request_write;
  assign offset = request_addr[2:0];

  // status, sticky bits set over clear
  assign clear_fill = write & (request_addr == ADDR_STATUS) & request_data[2];
  assign clear_marked = write & (request_addr == ADDR_STATUS) & request_data[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sticky <= 1'b0;
      marked_sticky <= 1'b0;
    end else begin
      fill_sticky <= fill_error | (fill_sticky & ~clear_fill);
      marked_sticky <= marked_result | (marked_sticky & ~clear_marked);
    end
  end

  // tone registers
  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic write_c0_i;
    logic write_c0_q;
    logic write_c1_i;
    logic write_c1_q;
    logic write_config;

    assign tone_hit[t] = request_addr[7:3] == 5'(TONE_BLOCK + t);
    assign write_c0_i = write & tone_hit[t] & (offset == OFFSET_C0_I);
    assign write_c0_q = write & tone_hit[t] & (offset == OFFSET_C0_Q);
    assign write_c1_i = write & tone_hit[t] & (offset == OFFSET_C1_I);
    assign write_c1_q = write & tone_hit[t] & (offset == OFFSET_C1_Q);
    assign write_config = write & tone_hit[t] & (offset == OFFSET_TONE_CONFIG);
    assign copy_select[t] = read & tone_hit[t] & (offset == OFFSET_C0_I);
    assign centroid_write[4*t +: 4] = {write_c1_q, write_c1_i, write_c0_q, write_c0_i};

    // A register write wins over a tracker move in the same cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        c0_i[ACC_BITS*t +: ACC_BITS] <= '0;
        c0_q[ACC_BITS*t +: ACC_BITS] <= '0;
        c1_i[ACC_BITS*t +: ACC_BITS] <= '0;
        c1_q[ACC_BITS*t +: ACC_BITS] <= '0;
      end else begin
        if (write_c0_i) begin
          c0_i[ACC_BITS*t +: ACC_BITS] <= request_data;
        end else if (move_c0[t]) begin
          c0_i[ACC_BITS*t +: ACC_BITS] <= moved_c0_i[ACC_BITS*t +: ACC_BITS];
        end
        if (write_c0_q) begin
          c0_q[ACC_BITS*t +: ACC_BITS] <= request_data;
        end else if (move_c0[t]) begin
          c0_q[ACC_BITS*t +: ACC_BITS] <= moved_c0_q[ACC_BITS*t +: ACC_BITS];
        end
        if (write_c1_i) begin
          c1_i[ACC_BITS*t +: ACC_BITS] <= request_data;
        end else if (move_c1[t]) begin
          c1_i[ACC_BITS*t +: ACC_BITS] <= moved_c1_i[ACC_BITS*t +: ACC_BITS];
        end
        if (write_c1_q) begin
          c1_q[ACC_BITS*t +: ACC_BITS] <= request_data;
        end else if (move_c1[t]) begin
          c1_q[ACC_BITS*t +: ACC_BITS] <= moved_c1_q[ACC_BITS*t +: ACC_BITS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        score_shift[SCORE_SHIFT_BITS*t +: SCORE_SHIFT_BITS] <= '0;
        track_shift[TRACK_SHIFT_BITS*t +: TRACK_SHIFT_BITS] <= '0;
      end else if (write_config) begin
        score_shift[SCORE_SHIFT_BITS*t +: SCORE_SHIFT_BITS] <= request_data[5:0];
        track_shift[TRACK_SHIFT_BITS*t +: TRACK_SHIFT_BITS] <= request_data[12:8];
      end
    end
  end

  assign centroid_changed = (|centroid_write) | (|move_c0) | (|move_c1);

  // readback copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_c0_q <= '0;
      copy_c1_i <= '0;
      copy_c1_q <= '0;
    end else begin
      for (int t = 0; t < TONES; t++) begin
        if (copy_select[t]) begin
          copy_c0_q <= c0_q[ACC_BITS*t +: ACC_BITS];
          copy_c1_i <= c1_i[ACC_BITS*t +: ACC_BITS];
          copy_c1_q <= c1_q[ACC_BITS*t +: ACC_BITS];
        end
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (request_addr == ADDR_STATUS) begin
      read_value = {28'd0, marked_sticky, fill_sticky, running, late};
    end
    if (request_addr == ADDR_FIRST_SAMPLE) begin
      read_value = {4'd0, first_sample[2*SAMPLE_BITS-1:SAMPLE_BITS], 4'd0, first_sample[SAMPLE_BITS-1:0]};
    end
    for (int t = 0; t < TONES; t++) begin
      if (tone_hit[t]) begin
        case (offset)
          OFFSET_C0_I: read_value = c0_i[ACC_BITS*t +: ACC_BITS];
          OFFSET_C0_Q: read_value = copy_c0_q;
          OFFSET_C1_I: read_value = copy_c1_i;
          OFFSET_C1_Q: read_value = copy_c1_q;
          OFFSET_TONE_CONFIG: read_value = {19'd0, track_shift[TRACK_SHIFT_BITS*t +: TRACK_SHIFT_BITS], 2'd0,
                                            score_shift[SCORE_SHIFT_BITS*t +: SCORE_SHIFT_BITS]};
          OFFSET_ACC_I: read_value = sum_i[ACC_BITS*t +: ACC_BITS];
          OFFSET_ACC_Q: read_value = sum_q[ACC_BITS*t +: ACC_BITS];
          default: read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= read;
      cfg_rdata <= read ? read_value : '0;
    end
  end

endmodule
