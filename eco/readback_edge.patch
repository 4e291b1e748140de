diff --git a/tb/qrd_tb.sv b/tb/qrd_tb.sv
index 02cebd3..39b13b9 100644
--- a/tb/qrd_tb.sv
+++ b/tb/qrd_tb.sv
@@ -30,6 +30,12 @@ module qrd_tb;
   localparam int PULSE_BETWEEN = 0;
   localparam int PULSE_ON_CONVERTER = 1;
   localparam int PULSE_ON_CORE = 2;
+  localparam logic [7:0] EDGE_KERNEL_WORD = 8'ha5;
+
+  // A read accepted at edge S is in the receiver after S and checked after S + 1, so it takes the readback
+  // place or is rejected at S + 2, the edge at which a trigger with delay 0 loads ctl_arm. The readback_edge
+  // run checks this count with ROUND reads before it relies on it.
+  localparam int FORM_LATENCY = 2;
 
   // ports
   logic core_clk;
@@ -221,6 +227,8 @@ module qrd_tb;
   int reset_epoch;
   int dec_mode;
   int dec_pattern;
+  int ready_from;
+  int ready_steady;
   bit beat_shown;
   int beat_launch;
   logic [63:0] shown_data;
@@ -240,6 +248,7 @@ module qrd_tb;
   int marked_events;
   int scores_checked;
   logic [7:0] kind_log [$];
+  int readback_done_log [$];
 
   // rounds, by serial number
   int rounds_formed;
@@ -297,6 +306,7 @@ module qrd_tb;
   int last_accept;
   logic [63:0] lead_beats [$];
   logic lead_last [$];
+  int edge_history [LANES];
 
   // ---------------------------------------------------------------------------------------------
   // readout checks
@@ -929,6 +939,7 @@ module qrd_tb;
         PKT_EVENT: event_arrived(cur_beat[0], cur_beat[1], cur_launch[0], cur_launch[1], done);
         PKT_SCORES: scores_arrived(cur_count, done);
         PKT_READBACK: begin
+          readback_done_log.push_back(done);
           rx_readback.push_back(p);
           rx_readback_count = rx_readback.size();
         end
@@ -1084,6 +1095,7 @@ module qrd_tb;
       reset_mirrors();
       clear_seq_queue();
       rx_readback.delete();
+      readback_done_log.delete();
       rx_errors.delete();
       rx_readback_count = 0;
       rx_error_count = 0;
@@ -3376,6 +3388,249 @@ module qrd_tb;
       finish_checks();
     endtask
 
+    // reads against the release edge of the readback place
+
+    static function string read_kind_name(int kind);
+      case (kind)
+        0: return "top REG_READ";
+        1: return "lane REG_READ";
+        2: return "KERNEL_READ";
+        default: return "HISTORY_READ";
+      endcase
+    endfunction
+
+    static function int read_unit(int kind, int lane);
+      return kind == 0 ? 4 : lane;
+    endfunction
+
+    static function logic [7:0] read_opcode(int kind);
+      case (kind)
+        0, 1: return OP_REG_READ;
+        2: return OP_KERNEL_READ;
+        default: return OP_HISTORY_READ;
+      endcase
+    endfunction
+
+    // ID, C0_I of one tone, a kernel word written for the run, a history word of the probe readout
+    static function logic [7:0] read_address(int kind, int lane);
+      case (kind)
+        0: return 8'h00;
+        1: return 8'(8'h10 + 8 * (lane % TONES));
+        2: return EDGE_KERNEL_WORD;
+        default: return 8'(edge_history[lane]);
+      endcase
+    endfunction
+
+    static function logic [63:0] read_beat(int kind, int lane);
+      case (kind)
+        0, 1: return beat_reg_read(read_unit(kind, lane), read_address(kind, lane));
+        2: return beat_kernel_read(lane, read_address(kind, lane));
+        default: return beat_history_read(lane, read_address(kind, lane));
+      endcase
+    endfunction
+
+    static function logic [127:0] read_contents(int kind, int lane);
+      case (kind)
+        0: return {96'd0, ID_VALUE};
+        1: return {96'd0, centroid[lane][lane % TONES][0]};
+        2: return kernel_mirror[lane][EDGE_KERNEL_WORD];
+        default: return {64'd0, history_mirror[lane][edge_history[lane]]};
+      endcase
+    endfunction
+
+    static function void edge_fail(string where, string differ);
+      errors++;
+      $display("BENCH FAIL readback_edge: %s: %s", where, differ.substr(2, differ.len() - 1));
+      if (errors >= 30)
+        finish_run();
+    endfunction
+
+    // ROUND advances at the edge that raises outcome_valid. A read formed at that edge still returns the
+    // old index and one formed an edge later the new one, so these two reads fail if reads are not formed
+    // FORM_LATENCY edges after they are accepted.
+    static task edge_latency_probe(int rd);
+      int first;
+      int serial;
+      int plan;
+      int number;
+      int accepted;
+      int round_of [2];
+      int formed [2];
+      logic [31:0] value [2];
+      logic [7:0] want;
+      string where;
+      wait_rounds(rd, 1);
+      first = round_edge[rd_first[rd]];
+      for (int i = 0; i < 2; i++) begin
+        round_of[i] = 1 + 2 * i;
+        formed[i] = first + rd_len[rd] * round_of[i] + i;
+        plan = formed[i] - FORM_LATENCY;
+        wait_edge(plan - 1);
+        number = push_beat(beat_reg_read(4, 8'h03), 1'b1);
+        wait_taken(number, accepted);
+        if (accepted != plan)
+          fail($sformatf("ROUND read planned for edge %0d was taken at %0d", plan, accepted));
+        wait_readback();
+        value[i] = 32'(take_readback(OP_REG_READ, 4, 8'h03));
+      end
+      wait_readout(rd);
+      drain();
+      check_readout(rd);
+      for (int i = 0; i < 2; i++) begin
+        serial = rd_first[rd] + round_of[i];
+        if (round_edge[serial] != formed[i] - i)
+          fail($sformatf("round %0d formed at edge %0d, not at the planned %0d", round_of[i], round_edge[serial],
+                         formed[i] - i));
+        want = round_index[serial] + 8'(i);
+        where = $sformatf("ROUND read formed %0d edges after round %0d (edge %0d)", i, round_of[i], formed[i]);
+        if (value[i][7:0] !== want)
+          edge_fail(where, $sformatf("; returned %h, %h expected, so reads are not formed %0d edges after acceptance",
+                                     value[i][7:0], want, FORM_LATENCY));
+      end
+    endtask
+
+    // An earlier READBACK waits at the port while dec_ready is low, and dec_ready then lets its last beat go
+    // at edge X. The read under test is accepted so that its packet forms at X + offset.
+    static task edge_case(int kind, int lane, int offset, bit toggle);
+      string where;
+      string differ;
+      int last_edge;
+      int plan;
+      int number;
+      int accepted;
+      int unit;
+      packet_t p;
+      logic [63:0] holder_head;
+      logic [63:0] head;
+      logic [63:0] error_beat;
+      logic [127:0] want;
+      logic [31:0] rejects;
+      logic [31:0] status;
+      unit = read_unit(kind, lane);
+      if (toggle)
+        where = "toggling";
+      else
+        where = "high";
+      where = $sformatf("%s of unit %0d formed at X+%0d, dec_ready %s", read_kind_name(kind), unit, offset, where);
+      differ = "";
+      holder_head = {PKT_READBACK, OP_REG_READ, 8'h03, 5'd0, 3'd4, 32'd0};
+
+      // earlier READBACK held at the port
+      dec_mode = 1;
+      wait_cycles(2);
+      readback_done_log.delete();
+      send_beat(beat_reg_read(4, 8'h03), 1'b1);
+      wait_cycles(12);
+      if (dec_valid !== 1'b1 || shown_data !== holder_head)
+        differ = {differ, "; the earlier READBACK was not waiting at the port"};
+
+      // release at X, read formed at X + offset
+      last_edge = cycle_now() + 6;
+      ready_from = toggle ? last_edge - 2 : last_edge - 1;
+      ready_steady = toggle ? last_edge + 40 : last_edge - 1;
+      dec_mode = 3;
+      plan = last_edge + offset - FORM_LATENCY;
+      wait_edge(plan - 1);
+      number = push_beat(read_beat(kind, lane), 1'b1);
+      wait_taken(number, accepted);
+      if (accepted != plan)
+        differ = {differ, $sformatf("; read accepted at edge %0d, not %0d", accepted, plan)};
+      wait (cycle_count >= last_edge + 48);
+      drain();
+
+      // X as planned
+      if (readback_done_log.size() == 0 || rx_readback.size() == 0)
+        differ = {differ, "; the earlier READBACK never left"};
+      else begin
+        if (readback_done_log[0] != last_edge)
+          differ = {differ, $sformatf("; the earlier READBACK's last beat left at edge %0d, not at X = %0d",
+                                      readback_done_log[0], last_edge)};
+        p = rx_readback.pop_front();
+        if (p.beat[0] !== holder_head || p.count != 2 || p.beat[1][7:0] !== 8'(round_model))
+          differ = {differ, $sformatf("; the earlier READBACK is %h %h with %0d beats", p.beat[0], p.beat[1],
+                                      p.count)};
+      end
+
+      // the read's own packet
+      head = {PKT_READBACK, read_opcode(kind), read_address(kind, lane), 5'd0, 3'(unit), 32'd0};
+      want = read_contents(kind, lane);
+      error_beat = {PKT_ERROR, ERR_READBACK_FULL, 13'd0, 3'(unit), 24'd0, read_opcode(kind)};
+      if (offset == 0) begin
+        if (rx_errors.size() != 1)
+          differ = {differ, $sformatf("; %0d ERROR packets, one %h expected", rx_errors.size(), error_beat)};
+        else if (rx_errors[0].beat[0] !== error_beat || rx_errors[0].count != 1)
+          differ = {differ, $sformatf("; ERROR %h, %h expected", rx_errors[0].beat[0], error_beat)};
+        if (rx_readback.size() != 0)
+          differ = {differ, $sformatf("; READBACK %h followed the rejected read", rx_readback[0].beat[0])};
+      end else begin
+        if (rx_errors.size() != 0)
+          differ = {differ, $sformatf("; ERROR %h where the read should be served", rx_errors[0].beat[0])};
+        if (rx_readback.size() != 1)
+          differ = {differ, $sformatf("; %0d READBACK packets for the read, one expected", rx_readback.size())};
+        else begin
+          p = rx_readback[0];
+          if (p.beat[0] !== head || p.count != (kind == 2 ? 3 : 2))
+            differ = {differ, $sformatf("; READBACK header %h with %0d beats, %h expected", p.beat[0], p.count,
+                                        head)};
+          else if (p.beat[1] !== want[63:0] || (kind == 2 && p.beat[2] !== want[127:64]))
+            differ = {differ, $sformatf("; READBACK data %h %h, %h expected", p.beat[2], p.beat[1], want)};
+        end
+      end
+      rx_errors.delete();
+      rx_readback.delete();
+      rx_error_count = 0;
+      rx_readback_count = 0;
+
+      // sticky bit 2 and READBACK_REJECTS, cleared for the next case
+      reg_read(4, 8'h07, rejects);
+      reg_read(4, 8'h01, status);
+      if (rejects[15:0] !== 16'(offset == 0))
+        differ = {differ, $sformatf("; READBACK_REJECTS %0d, %0d expected", rejects[15:0], offset == 0)};
+      if (status[7:0] !== (offset == 0 ? 8'h04 : 8'h00))
+        differ = {differ, $sformatf("; STATUS %h, %h expected", status[7:0], offset == 0 ? 8'h04 : 8'h00)};
+      reg_write(4, 8'h01, 32'hff);
+      reg_write(4, 8'h07, 0);
+      if (differ != "")
+        edge_fail(where, differ);
+    endtask
+
+    static task test_readback_edge();
+      int rd;
+      int number;
+      int accepted;
+      logic [127:0] word;
+      power_up(0);
+      for (int l = 0; l < LANES; l++) begin
+        load_kernel(l, 0, 16);
+        load_config(SCN_SHORT, l);
+      end
+
+      // formation edge of a read, and history words to read back
+      trigger(4'hf, 16, 4, cycle_now() + 30, SCN_SHORT, rd);
+      edge_latency_probe(rd);
+      for (int l = 0; l < LANES; l++) begin
+        edge_history[l] = (rd_round0[rd] + l) % 256;
+        if (!history_known[l][edge_history[l]])
+          fail($sformatf("bench scenario: history %0d of lane %0d is not known", edge_history[l], l));
+      end
+
+      // kernel words to read back
+      for (int l = 0; l < LANES; l++) begin
+        word = {32'h8bad_f00d ^ 32'(l), 32'h1357_9bdf + 32'(l), 32'h2468_ace0 - 32'(l), 32'hfedc_ba98 ^ 32'(l << 8)};
+        number = queue_kernel_write(l, EDGE_KERNEL_WORD, word);
+      end
+      wait_taken(number, accepted);
+      reg_write(4, 8'h01, 32'hff);
+      reg_write(4, 8'h07, 0);
+
+      // every kind at X, X + 1 and X + 2, with dec_ready high and then toggling
+      for (int toggle = 0; toggle < 2; toggle++)
+        for (int kind = 0; kind < 4; kind++)
+          for (int offset = 0; offset < 3; offset++)
+            edge_case(kind, (kind + offset + 2 * toggle) % LANES, offset, toggle[0]);
+      finish_checks();
+    endtask
+
     // one process per run keeps each coroutine small
     static task end_test();
       $display("run %s: %0.1f ns simulated, %0d decoder packets, %0d windows checked exactly and %0d marked, %s",
@@ -3522,10 +3777,15 @@ module qrd_tb;
     end
   end
 
+  // Mode 3 is low until edge ready_from, then high on every second edge from it until ready_steady, and
+  // high after that.
   always @(negedge core_clk) begin
+    int next;
+    next = bench::cycle_now() + 1;
     case (dec_mode)
       0: dec_ready = 1'b1;
       1: dec_ready = 1'b0;
+      3: dec_ready = next >= ready_from && (next >= ready_steady || (next - ready_from) % 2 == 0);
       default: begin
         dec_pattern = dec_pattern * 1103515245 + 12345;
         dec_ready = dec_pattern[17] | dec_pattern[21];
@@ -3547,6 +3807,8 @@ module qrd_tb;
     dec_ready = 1'b0;
     dec_mode = 0;
     dec_pattern = 7;
+    ready_from = 0;
+    ready_steady = 0;
     adc_rst_n0 = 1'b0;
     adc_rst_n1 = 1'b0;
     adc_rst_n2 = 1'b0;
@@ -3624,7 +3886,8 @@ module qrd_tb;
     join_none
 
     case (test_name)
-      "workload", "windows", "config", "triggers", "stall", "core_reset", "adc_reset", "reset_order", "clock_stop":
+      "workload", "windows", "config", "triggers", "stall", "core_reset", "adc_reset", "reset_order", "clock_stop",
+      "readback_edge":
         test_go = 1'b1;
       default: begin
         bench::fail($sformatf("unknown test %s", test_name));
@@ -3705,4 +3968,12 @@ module qrd_tb;
     end
   end
 
+  initial begin
+    wait (test_go);
+    if (test_name == "readback_edge") begin
+      bench::test_readback_edge();
+      bench::end_test();
+    end
+  end
+
 endmodule
