--- a/tb/toa_tb.sv
+++ b/tb/toa_tb.sv
@@ -1,3 +1,4 @@
+`timescale 1ns / 1fs
 // Self-checking testbench of the time-of-arrival combiner against its reference model.
 module toa_tb;
 
@@ -193,11 +194,17 @@
   int error_responses;
   int compare_hold;        // core edges left without comparison to the model
 
+  // Transfer that last entered its data phase, named with each mismatch
+  string last_direction = "none";
+  logic [11:0] last_addr;
+  logic [2:0] last_size;
+  int last_id = -1;
+  longint last_cycle = -1;
+
   task automatic mismatch(string what);
     mismatches++;
-    $display("BENCH FAIL %s: %s at core cycle %0d fabric cycle %0d (%0t)", test_name, what, core_cycle,
-             fabric_cycle, $realtime);
-    if (mismatches >= 10) finish_bench();
+    $display("BENCH FAIL %s: %s at core cycle %0d fabric cycle %0d (%0t) after %s %h size %0d at fabric cycle %0d",
+             test_name, what, core_cycle, fabric_cycle, $realtime, last_direction, last_addr, last_size, last_cycle);
   endtask
 
   always @(posedge clk_core) begin
@@ -526,6 +533,17 @@
   int fabric_reset_request;
   int fabric_reset_left;
 
+  always @(negedge clk_fabric) begin
+    if (ahb_data_active && ahb_data_request.id != last_id) begin
+      last_id = ahb_data_request.id;
+      if (ahb_data_request.write) last_direction = "write";
+      else last_direction = "read";
+      last_addr = ahb_data_request.addr;
+      last_size = ahb_data_request.size;
+      last_cycle = fabric_cycle;
+    end
+  end
+
   always @(posedge clk_fabric) begin
     if (fabric_reset_request > 0) begin
       fabric_reset_left = fabric_reset_request;
