--- a/tb/toa_tb.sv
+++ b/tb/toa_tb.sv
@@ -20,6 +20,8 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_CONFIG = 12'h008;
   localparam logic [11:0] ADDR_SCALE = 12'h00C;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0100 | 32'(N);    // REVISION 1 in bits 11:8
+  localparam logic [11:0] UNMAPPED [6] = '{12'h010, 12'h0fc, 12'h104 + 12'(4 * N), 12'h1fc, 12'h200, 12'hffc};
 
   // ===========================================================================
   // CLOCKS
@@ -86,8 +88,19 @@
   logic ahb_hreadyout;
   logic ahb_hresp;
 
-  // Single slave on the bus
-  assign ahb_hready = ahb_hreadyout;
+  // Single slave on the bus, or with bus_shared a bus on which a default slave answers every data phase whose
+  // address phase did not select the block, with a zero-wait OKAY
+  logic bus_shared;
+  logic bus_data_block;
+  logic bus_idle_quiet;                  // the master's idle cycles leave the block unselected
+  logic bus_idle_select;                 // or select it with bus_idle_trans
+  logic [1:0] bus_idle_trans;
+
+  always @(posedge clk_fabric) begin
+    if (ahb_hready === 1'b1) bus_data_block <= ahb_hsel === 1'b1;
+  end
+
+  assign ahb_hready = bus_shared && !bus_data_block ? 1'b1 : ahb_hreadyout;
 
   toa_combiner dut (
     .clk_core      (clk_core),
@@ -561,9 +574,10 @@
         ahb_hwrite <= ahb_address_request.write;
         ahb_hsize <= ahb_address_request.size;
       end else begin
-        // Idle cycles, sometimes selected with IDLE or BUSY
-        ahb_hsel <= random_range(0, 3) == 0;
+        // Idle cycles, sometimes selected with IDLE or BUSY; a test can keep them unselected or select them
+        ahb_hsel <= (random_range(0, 3) == 0 && !bus_idle_quiet) || bus_idle_select;
         ahb_htrans <= random_range(0, 3) == 0 ? 2'b01 : 2'b00;
+        if (bus_idle_select) ahb_htrans <= bus_idle_trans;
         ahb_haddr <= 12'(random_word());
         ahb_hwrite <= 1'(random_word());
         ahb_hsize <= 3'b010;
@@ -616,6 +630,38 @@
     while (ahb_done_id < ahb_next_id - 1) @(negedge clk_fabric);
   endtask
 
+  // Transfers queued together go out back to back, and each result is collected by its number
+  function automatic int ahb_enqueue(logic write, logic [11:0] addr, logic [31:0] data, logic [2:0] size);
+    ahb_request_t request;
+    request.write = write;
+    request.addr = addr;
+    request.size = size;
+    request.data = data;
+    request.id = ahb_next_id;
+    ahb_next_id++;
+    ahb_queue.push_back(request);
+    return request.id;
+  endfunction
+
+  task automatic ahb_collect(int id, output logic [31:0] read_data, output logic error);
+    while (ahb_done_id < id) @(negedge clk_fabric);
+    read_data = ahb_read_data[id];
+    error = ahb_error[id];
+    ahb_read_data.delete(id);
+    ahb_error.delete(id);
+  endtask
+
+  // Sub-word read whose address phase waits behind a CTRL write that a snapshot stalls
+  int held_sub_word_reads;
+
+  always @(negedge clk_fabric) begin
+    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 && ahb_data_active && ahb_data_request.write
+        && ahb_data_request.addr == ADDR_CTRL && ahb_address_active && !ahb_address_request.write
+        && ahb_address_request.size != 3'b010) begin
+      held_sub_word_reads++;
+    end
+  end
+
   // ===========================================================================
   // TEST STEPS
   // ===========================================================================
@@ -764,6 +810,7 @@
     logic [31:0] value;
     int seq_expected;
     default_paths = 4;
+    check_sub_word_access();
 
     // Offsets 0 and 1023, coefficients at their limits
     for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
@@ -818,6 +865,33 @@
       ahb_read(ADDR_STATUS, value);
       while (model.req) @(negedge clk_core);
     end
+
+    // Sub-word reads queued right behind a CTRL write while the fabric side sees the snapshot request, so
+    // that the write stalls with a read in its address phase
+    ahb_gap_max = 0;
+    for (int round = 0; round < 3; round++) begin
+      logic [31:0] scale;
+      logic error;
+      int held;
+      int id [4];
+      ahb_read(ADDR_SCALE, scale);
+      while (!model.req_sync2) @(negedge clk_fabric);
+      held = held_sub_word_reads;
+      id[0] = ahb_enqueue(1'b1, ADDR_CTRL, 32'h1, 3'b010);
+      id[1] = ahb_enqueue(1'b0, ADDR_SCALE + 12'(round + 1), '0, 3'b000);
+      id[2] = ahb_enqueue(1'b0, ADDR_SCALE + 12'h2, '0, 3'b001);
+      id[3] = ahb_enqueue(1'b0, ADDR_CONFIG + 12'(round), '0, 3'b000);
+      ahb_collect(id[0], value, error);
+      check(!error, "sub-word reads behind a stalled CTRL write: the write was refused");
+      for (int i = 1; i < 4; i++) begin
+        ahb_collect(id[i], value, error);
+        check(!error && value == (i < 3 ? scale : CONFIG_VALUE),
+              $sformatf("sub-word reads behind a stalled CTRL write: read %0d gives %h, error %b", i, value, error));
+      end
+      check(held_sub_word_reads > held,
+            $sformatf("sub-word reads behind a stalled CTRL write: no read waited in round %0d", round));
+      while (model.req) @(negedge clk_core);
+    end
     wait_records(records_seen + 2);
   endtask
 
@@ -1140,6 +1214,42 @@
     core_cycles(3);
     test_mode = 1'b0;
     wait_records(records_seen + 1);
+    check_reset_during_request();
+  endtask
+
+  // A core reset from 0 to 5 edges after edge B, which takes beat 0 of measurement 1, 2 or 3 (numbered from
+  // the reset before), while a commit is pending. The request rises at B + 2 and the reset withdraws it while
+  // the fabric may sample it, so STATUS then names the request's number with no commit pending, or keeps the
+  // commit pending with its number of before.
+  task automatic check_reset_during_request();
+    logic [31:0] status_before;
+    logic [31:0] value;
+    @(negedge clk_core);
+    stall_request = 0;
+    ready_mode = 0;
+    for (int delay = 0; delay < 6; delay++) begin
+      int number;
+      number = 1 + delay % 3;
+      reset_core(CORE_RESET_MIN);
+      ndp_limit = next_ndp - 1 + number;
+      wait_records(records_seen + number);
+      wait_idle();
+      write_random_calibration(delay);
+      commit();
+      ahb_read(ADDR_STATUS, status_before);
+      check(status_before[16] === 1'b1, $sformatf("reset during a request: STATUS reads %h before it", status_before));
+      ndp_limit = ndp_limit + 1;
+      while ((cir_valid & cir_ready) === '0) @(negedge clk_core);
+      if (delay > 0) core_cycles(delay);
+      core_reset_request = CORE_RESET_MIN;
+      core_cycles(CORE_RESET_MIN + 2);
+      ahb_read(ADDR_STATUS, value);
+      check(value === {15'd0, 1'b0, 16'(number)} || value === status_before,
+            $sformatf("reset %0d edges after beat 0 of measurement %0d: STATUS reads %h, %h before", delay, number,
+                      value, status_before));
+    end
+    ndp_limit = 1 << 30;
+    wait_records(records_seen + 1);
   endtask
 
   // Fabric reset at each cycle of a write and a read, and during the snapshot
@@ -1173,6 +1283,27 @@
         commit();
       end
     end
+
+    // A byte read whose address phase lands around the reset, then a halfword read as the first access after it
+    for (int delay = -3; delay < 6; delay++) begin
+      fork
+        begin
+          if (delay > 0) fabric_cycles(delay);
+          ahb_transfer(1'b0, coef_address((delay + 3) % 8, K0) + 12'((delay + 3) % 4), '0, value, error, 3'b000);
+        end
+        begin
+          if (delay < 0) fabric_cycles(-delay);
+          fabric_reset_request = FABRIC_RESET_MIN;
+        end
+      join
+      fabric_cycles(FABRIC_RESET_MIN + 2);
+      ahb_transfer(1'b0, ADDR_SCALE + 12'(2 * ((delay + 3) % 2)), '0, value, error, 3'b001);
+      ahb_drain();
+      ahb_transfer(1'b0, coef_address(7 - (delay + 3) % 8, K0) + 12'((delay + 4) % 4), '0, value, error, 3'b000);
+      check(!error && value == 32'h4000,
+            $sformatf("sub-word read after a fabric reset: COEF[%0d][K0] gives %h, error %b", 7 - (delay + 3) % 8, value,
+                      error));
+    end
     wait_records(1);
 
     // During the snapshot: at each core cycle of the request's crossing and
@@ -1198,16 +1329,74 @@
       while (model.req) @(negedge clk_core);
     end
 
+    check_release_error_shared_bus();
+
     // Both resets together, then an access in the first cycle after each
     fork
       reset_core(CORE_RESET_MIN);
       reset_fabric(FABRIC_RESET_MIN);
     join
     ahb_read(ADDR_CONFIG, value);
-    check(value == 32'(N), $sformatf("CONFIG reads %h", value));
+    check(value == CONFIG_VALUE, $sformatf("CONFIG reads %h", value));
     wait_records(records_seen + 2);
   endtask
 
+  // On a bus whose default slave holds ahb_hready high through a fabric reset, a transfer sampled at Q + 3, in
+  // the first cycle of the release ERROR, gets a response of its own: a read of CONFIG and a write of SCALE go
+  // through as at any other edge, and IDLE and BUSY get the zero-wait OKAY.
+  task automatic check_release_error_shared_bus();
+    logic [31:0] value;
+    logic error;
+    int gap_max;
+    gap_max = ahb_gap_max;
+    ahb_drain();
+    @(negedge clk_fabric);
+    ahb_gap_max = 0;
+    bus_idle_quiet = 1'b1;
+    fabric_cycles(2);
+    bus_shared = 1'b1;
+    for (int kind = 0; kind < 4; kind++) begin
+      int id;
+      logic [31:0] scale;
+      scale = 32'(random_range(1, 65535));
+      fabric_reset_request = FABRIC_RESET_MIN;
+      while (rst_fabric_n !== 1'b0) @(negedge clk_fabric);
+      while (rst_fabric_n !== 1'b1) @(negedge clk_fabric);
+      // Between Q - 1 and Q: the transfer's address phase is driven from Q + 2
+      fabric_cycles(2);
+      if (kind == 0) id = ahb_enqueue(1'b0, ADDR_CONFIG, '0, 3'b010);
+      else if (kind == 1) id = ahb_enqueue(1'b1, ADDR_SCALE, scale, 3'b010);
+      else begin
+        bus_idle_select = 1'b1;
+        bus_idle_trans = kind == 2 ? 2'b00 : 2'b01;
+      end
+      @(negedge clk_fabric);
+      bus_idle_select = 1'b0;
+      check(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0 && ahb_hready === 1'b1,
+            $sformatf("shared bus: the release ERROR's first cycle shows hresp %b hreadyout %b hready %b", ahb_hresp,
+                      ahb_hreadyout, ahb_hready));
+      @(negedge clk_fabric);
+      if (kind < 2) begin
+        ahb_collect(id, value, error);
+        check(!error && (kind == 1 || value == CONFIG_VALUE),
+              $sformatf("shared bus: a %s sampled in the release ERROR's first cycle gives %h, error %b",
+                        kind == 0 ? "read of CONFIG" : "write of SCALE", value, error));
+        if (kind == 1) begin
+          ahb_read(ADDR_SCALE, value);
+          check(value == (scale & 32'hffff), $sformatf("shared bus: SCALE reads %h after a write of %h sampled in the release ERROR's first cycle", value, scale));
+        end
+      end else begin
+        check(ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1,
+              $sformatf("shared bus: %s sampled in the release ERROR's first cycle gets hresp %b hreadyout %b",
+                        kind == 2 ? "IDLE" : "BUSY", ahb_hresp, ahb_hreadyout));
+      end
+      fabric_cycles(2);
+    end
+    bus_shared = 1'b0;
+    bus_idle_quiet = 1'b0;
+    ahb_gap_max = gap_max;
+  endtask
+
   // Small coefficients on full-scale single taps put one coefficient's least
   // significant bit into the fit. Each chain in turn starts its stream first
   // and raises the snapshot request alone, while CTRL writes that carry no
@@ -1377,7 +1566,7 @@
     logic [31:0] value;
     logic error;
     ahb_read(ADDR_CONFIG, value);
-    check(value == 32'(N), $sformatf("CONFIG reads %h", value));
+    check(value == CONFIG_VALUE, $sformatf("CONFIG reads %h", value));
     ahb_read(ADDR_SCALE, value);
     check(value == 32'h400, $sformatf("SCALE resets to %h", value));
     ahb_read(coef_address(7, K0), value);
@@ -1389,12 +1578,147 @@
     ahb_transfer(1'b0, coef_address(0, N), '0, value, error);
     check(error, "a read past the last coefficient was not refused");
     ahb_transfer(1'b0, ADDR_SCALE, '0, value, error, 3'b001);
-    check(error, "a halfword read was not refused");
+    check(!error && value == 32'h400, $sformatf("a halfword read of SCALE gives %h, error %b", value, error));
+
+    // REVISION at every size and lane
+    for (int size = 0; size < 3; size++) begin
+      for (int lane = 0; lane < 4; lane += 1 << size) begin
+        ahb_transfer(1'b0, ADDR_CONFIG + 12'(lane), '0, value, error, 3'(size));
+        check(!error && value[11:8] == 4'd1 && value == CONFIG_VALUE,
+              $sformatf("REVISION: a read of CONFIG of size %0d at lane %0d gives %h, error %b", size, lane, value,
+                        error));
+      end
+    end
     ahb_write(ADDR_SCALE, 32'hffff_0400);
     ahb_read(ADDR_SCALE, value);
     check(value == 32'h400, $sformatf("SCALE reads %h after a write of ffff0400", value));
   endtask
 
+  // Transfers that stay refused. The write data would show in any register that took it, and bit 0 would
+  // commit.
+  task automatic check_refused(logic write, logic [11:0] addr, logic [2:0] size);
+    logic [31:0] value;
+    logic error;
+    string direction;
+    if (write) direction = "write";
+    else direction = "read";
+    ahb_transfer(write, addr, 32'hffff_ffff, value, error, size);
+    check(error === 1'b1, $sformatf("refused transfers: a %s of size %0d at %h gives OKAY", direction, size, addr));
+  endtask
+
+  // Byte reads of every lane, halfword reads of both halves and a word read, back to back, each return the word
+  task automatic check_sub_word_reads(logic [11:0] addr, logic [31:0] expected);
+    int id [7];
+    logic [31:0] value;
+    logic error;
+    for (int lane = 0; lane < 4; lane++) id[lane] = ahb_enqueue(1'b0, addr + 12'(lane), '0, 3'b000);
+    id[4] = ahb_enqueue(1'b0, addr, '0, 3'b001);
+    id[5] = ahb_enqueue(1'b0, addr + 12'h2, '0, 3'b001);
+    id[6] = ahb_enqueue(1'b0, addr, '0, 3'b010);
+    for (int i = 0; i < 7; i++) begin
+      ahb_collect(id[i], value, error);
+      check(!error && value == expected,
+            $sformatf("sub-word read %0d of %h gives %h, error %b, expected %h", i, addr, value, error, expected));
+    end
+  endtask
+
+  // Sub-word reads of each kind of register, back to back with writes, and the refused transfers with their
+  // lack of effect. The streams are off, so STATUS changes only by a commit.
+  task automatic check_sub_word_access();
+    logic [31:0] expected [int];
+    logic [31:0] value;
+    logic error;
+
+    // Known values in every writable register
+    expected[ADDR_CTRL] = 32'h0;
+    expected[ADDR_STATUS] = 32'h0;
+    expected[ADDR_CONFIG] = CONFIG_VALUE;
+    expected[ADDR_SCALE] = 32'h0000_a5c3;
+    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
+      expected[offset_address(chain)] = 32'(10'h2c5 ^ 10'(73 * chain));
+      for (int k = 0; k < N; k++) expected[coef_address(chain, k)] = 32'(16'h8137 + 16'(4099 * chain + 257 * k));
+    end
+    foreach (expected[addr]) begin
+      if (addr >= int'(ADDR_SCALE)) ahb_write(12'(addr), expected[addr] | 32'h5a5a_0000);
+    end
+
+    // Refused: writes of every other size, reads wider than a word, misaligned reads, writes of read-only
+    // registers and unmapped addresses at every size
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        check_refused(1'b1, ADDR_CTRL, 3'(size));
+        check_refused(1'b1, ADDR_SCALE, 3'(size));
+        check_refused(1'b1, offset_address(size), 3'(size));
+        check_refused(1'b1, coef_address(7 - size, N - 1), 3'(size));
+      end
+      if (size > 2) begin
+        check_refused(1'b0, ADDR_CONFIG, 3'(size));
+        check_refused(1'b0, coef_address(size, N - 1), 3'(size));
+      end
+      check_refused(1'b1, ADDR_STATUS, 3'(size));
+      check_refused(1'b1, ADDR_CONFIG, 3'(size));
+      foreach (UNMAPPED[i]) begin
+        check_refused(1'b0, UNMAPPED[i], 3'(size));
+        check_refused(1'b1, UNMAPPED[i], 3'(size));
+      end
+    end
+    check_refused(1'b1, ADDR_SCALE + 12'h1, 3'b000);
+    check_refused(1'b1, ADDR_SCALE + 12'h2, 3'b001);
+    check_refused(1'b0, 12'h013, 3'b000);
+    check_refused(1'b0, coef_address(3, N) + 12'h2, 3'b001);
+    for (int lane = 1; lane < 4; lane++) begin
+      if (lane % 2 == 1) begin
+        check_refused(1'b0, ADDR_SCALE + 12'(lane), 3'b001);
+        check_refused(1'b0, offset_address(lane) + 12'(lane), 3'b001);
+      end
+      check_refused(1'b0, ADDR_STATUS + 12'(lane), 3'b010);
+      check_refused(1'b0, coef_address(lane, N - 1) + 12'(lane), 3'b010);
+    end
+    foreach (expected[addr]) begin
+      ahb_read(12'(addr), value);
+      check(value == expected[addr],
+            $sformatf("refused transfers: %h reads %h, expected %h", 12'(addr), value, expected[addr]));
+    end
+
+    // Sub-word reads right behind writes of the same register, with a refused write between them
+    for (int step = 0; step < 8; step++) begin
+      logic [11:0] addr;
+      logic [31:0] data;
+      int id [4];
+      addr = (step % 2 == 0) ? ADDR_SCALE : coef_address(step, N - 1);
+      data = 32'h0000_3c69 ^ (32'(9157 * step) & 32'h0000_ffff);
+      id[0] = ahb_enqueue(1'b1, addr, data, 3'b010);
+      id[1] = ahb_enqueue(1'b0, addr + 12'(step % 4), '0, 3'b000);
+      id[2] = ahb_enqueue(1'b1, addr, ~data, 3'(step % 2));
+      id[3] = ahb_enqueue(1'b0, addr + 12'(2 * (step % 2)), '0, 3'b001);
+      for (int i = 0; i < 4; i++) begin
+        ahb_collect(id[i], value, error);
+        if (i == 2) begin
+          check(error, $sformatf("refused transfers: a write of size %0d at %h between reads gives OKAY", step % 2,
+                                 addr));
+        end else begin
+          check(!error && (i == 0 || value == data),
+                $sformatf("sub-word read after a write: transfer %0d at %h gives %h, error %b, expected %h", i, addr,
+                          value, error, data));
+        end
+      end
+      expected[addr] = data;
+    end
+
+    // Every kind of register after a commit, which raises COMMIT_PENDING
+    commit();
+    expected[ADDR_STATUS] = 32'h0001_0000;
+    check_sub_word_reads(ADDR_CTRL, expected[ADDR_CTRL]);
+    check_sub_word_reads(ADDR_STATUS, expected[ADDR_STATUS]);
+    check_sub_word_reads(ADDR_CONFIG, expected[ADDR_CONFIG]);
+    check_sub_word_reads(ADDR_SCALE, expected[ADDR_SCALE]);
+    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
+      check_sub_word_reads(offset_address(chain), expected[offset_address(chain)]);
+      check_sub_word_reads(coef_address(chain, chain % N), expected[coef_address(chain, chain % N)]);
+      check_sub_word_reads(coef_address(chain, N - 1), expected[coef_address(chain, N - 1)]);
+    end
+  endtask
+
   // ===========================================================================
   // SEQUENCE
   // ===========================================================================
@@ -1431,6 +1755,12 @@
     res_valid_seen = 1'b0;
     error_responses = 0;
     compare_hold = 0;
+    held_sub_word_reads = 0;
+    bus_shared = 1'b0;
+    bus_data_block = 1'b1;
+    bus_idle_quiet = 1'b0;
+    bus_idle_select = 1'b0;
+    bus_idle_trans = 2'b00;
 
     streams_on = 1'b0;
     ndp_limit = 1 << 30;
