--- a/tb/toa_model.sv
+++ b/tb/toa_model.sv
@@ -33,6 +33,7 @@
   localparam int TAP_COUNT = 1024;
   localparam int BEAT_COUNT = 1024;
   localparam int HISTORY = 48;
+  localparam logic [3:0] REVISION = 4'd1;                       // CONFIG bits 11:8
 
   // Sequencer timeline, in core edges after the start edge S
   localparam int READ_START = 8 * (N + 1) + 1;                  // R0
@@ -341,7 +342,7 @@
       ack_sync2 = 1'b0;
       armed = 1'b1;
       req = 1'b0;
-      req_seq = '0;
+      // The request's number is kept, since the fabric can still sample the request after the reset drops it
       snap_valid = 1'b0;
       snap_state = SNAPSHOT_IDLE;
       confirm_count = 0;
@@ -469,8 +470,12 @@
   // FABRIC EDGE
   // ===========================================================================
 
+  // Reads take a byte, halfword or word aligned to its size, writes a word alone. The registers decode by
+  // word, and a read of any size returns the whole word.
   function automatic int access_kind(logic [11:0] addr, logic write, logic [2:0] size);
-    if (size != 3'b010 || addr[1:0] != 2'b00) return DATA_ERROR_FIRST;
+    if (write ? size != 3'b010 : size > 3'b010) return DATA_ERROR_FIRST;
+    if ((addr & ((12'd1 << size) - 12'd1)) != 12'd0) return DATA_ERROR_FIRST;
+    addr[1:0] = 2'b00;
     if (addr == 12'h000) return write ? DATA_CTRL : DATA_READ;
     if (addr == 12'h004 || addr == 12'h008) return write ? DATA_ERROR_FIRST : DATA_READ;
     if (addr == 12'h00C) return write ? DATA_WRITE : DATA_READ;
@@ -484,7 +489,7 @@
     chain = int'(addr[7:5]);
     word = int'(addr[4:2]);
     if (addr == 12'h004) return {15'b0, commit_pending, commit_seq};
-    if (addr == 12'h008) return 32'(N);
+    if (addr == 12'h008) return {20'b0, REVISION, 5'b0, 3'(N)};
     if (addr == 12'h00C) return {16'b0, stage_scale};
     if (addr[11:8] == 4'h1 && word == 0) return {22'b0, stage_offset[chain]};
     if (addr[11:8] == 4'h1 && word <= N) return {16'b0, stage_coef[chain][word - 1]};
@@ -577,7 +582,8 @@
         next_state = DATA_ERROR_FIRST;
         next_hreadyout = 1'b0;
         next_hresp = 1'b1;
-      end else if (data_state == DATA_ERROR_FIRST) begin
+      end else if (data_state == DATA_ERROR_FIRST && !ahb_hready) begin
+        // A high ahb_hready in the ERROR's first cycle is another slave's, and the edge samples as any other
         next_state = DATA_ERROR_SECOND;
         next_hreadyout = 1'b1;
         next_hresp = 1'b1;
@@ -586,7 +592,7 @@
         next_hreadyout = !(req_sync2 || ack);
       end else if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
         next_state = access_kind(ahb_haddr, ahb_hwrite, ahb_hsize);
-        data_addr = ahb_haddr;
+        data_addr = {ahb_haddr[11:2], 2'b00};
         case (next_state)
           DATA_ERROR_FIRST: begin
             next_hreadyout = 1'b0;
@@ -597,7 +603,7 @@
           end
           DATA_READ: begin
             next_read_phase = 1'b1;
-            read_value = register_value(ahb_haddr);
+            read_value = register_value(data_addr);
           end
           default: ;
         endcase
