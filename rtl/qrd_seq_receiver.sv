// Sequencer stream receiver.
// Every accepted beat is registered and framed in the next cycle, so one beat is executed per cycle and
// the stream never waits on the rest of the top. A packet whose opcode or unit is unknown, or whose
// seq_last is out of place, is flagged bad, and beats are then dropped up to the next seq_last. The same
// drop runs after every reset, which ends a packet that the reset cut short.
module qrd_seq_receiver
  import qrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,
  input  logic                   scan_mode,
  input  logic                   seq_valid,
  output logic                   seq_ready,
  input  logic [63:0]            seq_data,
  input  logic                   seq_last,
  output logic                   command_trigger,
  output logic                   command_kernel_write,
  output logic                   command_register_write,
  output logic                   command_register_read,
  output logic                   command_kernel_read,
  output logic                   command_history_read,
  output logic                   command_bad,
  output logic [7:0]             command_opcode,
  output logic [2:0]             command_unit,
  output logic [LANES-1:0]       command_lane,
  output logic                   command_top,
  output logic [7:0]             command_address,
  output logic [31:0]            command_data,
  output logic                   command_bad_parameters,
  output logic [KERNEL_BITS-1:0] kernel_wdata
);

  localparam logic [1:0] POSITION_HEADER = 2'd0;
  localparam logic [1:0] POSITION_LOW = 2'd1;
  localparam logic [1:0] POSITION_HIGH = 2'd2;

  logic        ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        discard;
  logic [1:0]  position;
  logic [63:0] kernel_low;
  logic [63:0] kernel_high;

  // input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      beat_valid <= seq_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_valid && ready) begin
      beat_data <= seq_data;
      beat_last <= seq_last;
    end
  end

  // Port gate. The pin drops ready in the cycle the reset asserts. A copy of the reset synchronizer beside the port,
  // cleared by the pin at once, holds it low until the second edge after the release, by which edge the receiver's
  // synchronous reset has cleared ready. So a reset with no clock edge inside it cannot leave the old ready on the
  // port at the first edge after the release, while the receiver is still in reset.
  logic port_rst_n;

  reset_sync_kept u_port_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(port_rst_n)
  );

  assign seq_ready = ready & core_rst_n & port_rst_n;

  // header decode
  logic [7:0] opcode;
  logic       opcode_known;
  logic       is_register;
  logic       is_lane;
  logic       is_kernel_write;
  logic       unit_bad;
  logic       header_bad;
  logic       live;
  logic       at_header;
  logic       at_low;
  logic       at_high;
  logic       beat_bad;
  logic       header_done;

  assign opcode = beat_data[63:56];
  assign opcode_known = (opcode[7:3] == 5'd0) && (opcode[2:0] != 3'd7);
  assign is_register = (opcode == OP_REG_WRITE) || (opcode == OP_REG_READ);
  assign is_lane = (opcode == OP_KERNEL_WRITE) || (opcode == OP_KERNEL_READ) || (opcode == OP_HISTORY_READ);
  assign is_kernel_write = opcode == OP_KERNEL_WRITE;
  assign unit_bad = is_register && (beat_data[50:48] > UNIT_TOP);
  assign header_bad = !opcode_known || unit_bad || (is_kernel_write == beat_last);

  assign live = beat_valid && !discard;
  assign at_header = live && (position == POSITION_HEADER);
  assign at_low = live && (position == POSITION_LOW);
  assign at_high = live && (position == POSITION_HIGH);

  assign beat_bad = (at_header && header_bad) || (at_low && beat_last) || (at_high && !beat_last);
  assign header_done = at_header && !header_bad;

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      position <= POSITION_HEADER;
      command_trigger <= 1'b0;
      command_kernel_write <= 1'b0;
      command_register_write <= 1'b0;
      command_register_read <= 1'b0;
      command_kernel_read <= 1'b0;
      command_history_read <= 1'b0;
      command_bad <= 1'b0;
    end else begin
      command_trigger <= header_done && (opcode == OP_TRIGGER);
      command_kernel_write <= at_high && beat_last;
      command_register_write <= header_done && (opcode == OP_REG_WRITE);
      command_register_read <= header_done && (opcode == OP_REG_READ);
      command_kernel_read <= header_done && (opcode == OP_KERNEL_READ);
      command_history_read <= header_done && (opcode == OP_HISTORY_READ);
      command_bad <= beat_bad;

      if (discard) begin
        discard <= !(beat_valid && beat_last);
      end else if (beat_bad) begin
        discard <= !beat_last;
      end

      if (header_done && is_kernel_write) begin
        position <= POSITION_LOW;
      end else if (at_low && !beat_last) begin
        position <= POSITION_HIGH;
      end else if (at_low || at_high) begin
        position <= POSITION_HEADER;
      end
    end
  end

  // command fields, held through a kernel write
  always_ff @(posedge clk) begin
    if (at_header) begin
      command_opcode <= opcode;
      command_data <= beat_data[31:0];
      command_bad_parameters <= (beat_data[3:0] == 4'd0) || (beat_data[15:8] < 8'd15);
      if (is_register) begin
        command_unit <= beat_data[50:48];
        command_address <= beat_data[47:40];
      end else if (is_lane) begin
        command_unit <= {1'b0, beat_data[49:48]};
        command_address <= beat_data[7:0];
      end else begin
        command_unit <= UNIT_TOP;
        command_address <= beat_data[7:0];
      end
      command_top <= is_register && (beat_data[50:48] == UNIT_TOP);
      for (int l = 0; l < LANES; l++) begin
        command_lane[l] <= is_register ? (beat_data[50:48] == 3'(l)) : (beat_data[49:48] == 2'(l));
      end
    end
  end

  // Kernel data drives the macros' write data directly. A following kernel write can reload these registers
  // no earlier than the edge at which the macro takes this one.
  always_ff @(posedge clk) begin
    if (at_low && !beat_last) begin
      kernel_low <= beat_data;
    end
    if (at_high && beat_last) begin
      kernel_high <= beat_data;
    end
  end

  assign kernel_wdata = {kernel_high, kernel_low};

endmodule
