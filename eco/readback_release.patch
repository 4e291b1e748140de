--- a/rtl/qrd_readback.sv
+++ b/rtl/qrd_readback.sv
@@ -28,6 +28,7 @@
   output logic [KERNEL_BITS-1:0]             data
 );
 
+  logic       taken;
   logic       filled;
   logic       handed;
   logic [7:0] opcode;
@@ -51,17 +52,20 @@
   end
 
   // slot state
+  // The slot is free again in the cycle of its release, as a queue place is, so a request at the next edge takes it.
+  assign busy = taken && !release_slot;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      busy <= 1'b0;
+      taken <= 1'b0;
       filled <= 1'b0;
       handed <= 1'b0;
     end else if (request) begin
-      busy <= 1'b1;
+      taken <= 1'b1;
       filled <= request_now;
       handed <= 1'b0;
     end else if (release_slot) begin
-      busy <= 1'b0;
+      taken <= 1'b0;
       filled <= 1'b0;
       handed <= 1'b0;
     end else begin
