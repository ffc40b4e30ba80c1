// Driver bench of the four-state reset, reset bypass and read-to-power latency checks.
`timescale 1ns / 1fs
module toa_check_bench;

  import toa_pkg::*;

  localparam int N = INTERP_TAPS;
  localparam int K0 = (N - 1) / 2;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 400;
  localparam int LATENCY = 13;
  localparam int COMMAND_TO_READ = 3;
  localparam int LATENCY_TIMEOUT = 6000;
  localparam int FIRST_TAP = 100;    // clear of the noise pass, which reads taps 766 to 1023 and 0 to 2
  localparam int BYPASS_SETTLE_CYCLES = 20;

  // CLOCKS
  // The fabric edges are set off the core's, so no two edges coincide.
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always #0.4545 clk_core = ~clk_core;

  initial begin
    #0.2003;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  // DEVICE UNDER TEST
  // Only the reset bypass check runs in test mode, with scan_en low as in capture.
  logic                   test_mode = $test$plusargs("check=reset_bypass");
  logic                   rst_core_n;
  logic                   rst_fabric_n;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [CHAINS-1:0]      cir_valid = '0;
  logic [63:0]            cir_data [CHAINS];
  logic [CHAINS-1:0]      cir_ready;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  toa_combiner dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .cir0_valid    (cir_valid[0]),
    .cir0_data     (cir_data[0]),
    .cir0_ready    (cir_ready[0]),
    .cir1_valid    (cir_valid[1]),
    .cir1_data     (cir_data[1]),
    .cir1_ready    (cir_ready[1]),
    .cir2_valid    (cir_valid[2]),
    .cir2_data     (cir_data[2]),
    .cir2_ready    (cir_ready[2]),
    .cir3_valid    (cir_valid[3]),
    .cir3_data     (cir_data[3]),
    .cir3_ready    (cir_ready[3]),
    .cir4_valid    (cir_valid[4]),
    .cir4_data     (cir_data[4]),
    .cir4_ready    (cir_ready[4]),
    .cir5_valid    (cir_valid[5]),
    .cir5_data     (cir_data[5]),
    .cir5_ready    (cir_ready[5]),
    .cir6_valid    (cir_valid[6]),
    .cir6_data     (cir_data[6]),
    .cir6_ready    (cir_ready[6]),
    .cir7_valid    (cir_valid[7]),
    .cir7_data     (cir_data[7]),
    .cir7_ready    (cir_ready[7]),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // EDGE COUNTS
  // A value seen at a falling edge was loaded at the rising edge counted last.
  int core_edge = 0;
  int fabric_edge = 0;

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_fabric) fabric_edge++;

  // RESETS
  // Both pins are low from power-up for exactly the minimum length, so the
  // first edge of each clock is P = 1 and Q = P + length.
  localparam int CORE_RELEASE = 1 + CORE_RESET_CYCLES;
  localparam int FABRIC_RELEASE = 1 + FABRIC_RESET_CYCLES;

  initial begin
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
  end

  always @(negedge clk_core) begin
    if (core_edge == CORE_RESET_CYCLES) rst_core_n = 1'b1;
  end

  always @(negedge clk_fabric) begin
    if (fabric_edge == FABRIC_RESET_CYCLES) rst_fabric_n = 1'b1;
  end

  // STREAMS
  // Every chain streams at full rate from release. In the latency run each
  // segment holds one nonzero tap, a real value that tells its chain and
  // segment apart in the combined power.
  string check;
  int    beat [CHAINS];
  logic  streams_on = 1'b0;

  function automatic int latency_tap(int chain, int segment);
    return FIRST_TAP + 64 * chain + 32 * segment;
  endfunction

  function automatic int amplitude(int chain, int segment);
    return 1000 + 100 * (2 * chain + segment);
  endfunction

  function automatic logic [31:0] tap_value(int chain, int segment, int tap);
    if (check == "four_state") return $urandom();
    return tap == latency_tap(chain, segment) ? 32'(amplitude(chain, segment)) : 32'd0;
  endfunction

  function automatic logic [63:0] beat_data(int chain, int index);
    int segment;
    int pair;
    segment = (index / 512) % 2;
    pair = index % 512;
    return {tap_value(chain, segment, 2 * pair + 1), tap_value(chain, segment, 2 * pair)};
  endfunction

  always @(posedge clk_core) begin
    for (int k = 0; k < CHAINS; k++) begin
      if (cir_valid[k] === 1'b1 && cir_ready[k] === 1'b1) beat[k]++;
    end
  end

  always @(negedge clk_core) begin
    for (int k = 0; k < CHAINS; k++) begin
      cir_valid[k] <= streams_on && (check == "four_state" || beat[k] < 1024);
      cir_data[k] <= beat_data(k, beat[k]);
    end
  end

  // FOUR-STATE CHECK
  // From the edges where the specification makes them low, the handshake
  // outputs must be known, and low until the reset ends. From the end of
  // both resets every control output must be known.
  int unknown_samples = 0;
  int low_misses = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  string first_miss = "";

  function automatic void miss(string what);
    if (first_miss == "") first_miss = what;
  endfunction

  always @(negedge clk_core) begin
    if (check == "four_state" && core_edge >= 3) begin
      core_samples++;
      for (int k = 0; k < CHAINS; k++) begin
        if ($isunknown(cir_ready[k])) begin
          unknown_samples++;
          miss($sformatf("cir%0d_ready is %b after core edge %0d", k, cir_ready[k], core_edge));
        end else if (core_edge < CORE_RELEASE + 3 && cir_ready[k]) begin
          low_misses++;
          miss($sformatf("cir%0d_ready is high in reset after core edge %0d", k, core_edge));
        end
      end
      if (core_edge >= 4) begin
        if ($isunknown(res_valid)) begin
          unknown_samples++;
          miss($sformatf("res_valid is %b after core edge %0d", res_valid, core_edge));
        end else if (core_edge < CORE_RELEASE + 3 && res_valid) begin
          low_misses++;
          miss($sformatf("res_valid is high in reset after core edge %0d", core_edge));
        end
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (check == "four_state" && fabric_edge >= 3) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) begin
        unknown_samples++;
        miss($sformatf("ahb_hreadyout is %b after fabric edge %0d", ahb_hreadyout, fabric_edge));
      end else if (fabric_edge <= FABRIC_RELEASE + 2 && ahb_hreadyout) begin
        low_misses++;
        miss($sformatf("ahb_hreadyout is high in reset after fabric edge %0d", fabric_edge));
      end
      if (fabric_edge >= FABRIC_RELEASE + 2 && $isunknown(ahb_hresp)) begin
        unknown_samples++;
        miss($sformatf("ahb_hresp is %b after fabric edge %0d", ahb_hresp, fabric_edge));
      end
    end
  end

  // RESET BYPASS CHECK
  // In test mode each reset pin must reach its domain without passing the
  // synchronizer. Each partition loads cir_ready from its rst_core_n port, so
  // every cir_ready must fall, and rise again, at the first core edge after
  // the pin does, where the synchronized reset takes three edges.
  // ahb_hreadyout is gated by the fabric reset itself, so it must fall as soon
  // as the fabric pin does, before any fabric edge. Its release cannot be seen
  // there, since the slave answers two error cycles after any reset.
  int    bypass_misses = 0;
  string bypass_first = "";

  function automatic void bypass_miss(string what);
    bypass_misses++;
    if (bypass_first == "") bypass_first = what;
  endfunction

  task automatic reset_bypass_run();
    int pin_edge;
    int pin_fabric_edge;

    // core pin low at a falling edge, for the minimum length
    wait (core_edge == CORE_RELEASE + BYPASS_SETTLE_CYCLES);
    @(negedge clk_core);
    if (cir_ready !== '1) bypass_miss($sformatf("cir_ready is %b before the core pin falls", cir_ready));
    rst_core_n = 1'b0;
    pin_edge = core_edge;
    repeat (CORE_RESET_CYCLES) begin
      @(negedge clk_core);
      if (cir_ready !== '0) begin
        bypass_miss($sformatf("cir_ready is %b at core edge %0d after the core pin fell", cir_ready, core_edge - pin_edge));
      end
    end
    rst_core_n = 1'b1;
    pin_edge = core_edge;
    @(negedge clk_core);
    if (cir_ready !== '1) begin
      bypass_miss($sformatf("cir_ready is %b at core edge %0d after the core pin rose", cir_ready, core_edge - pin_edge));
    end

    // fabric pin low between fabric edges
    @(negedge clk_fabric);
    if (ahb_hreadyout !== 1'b1) bypass_miss($sformatf("ahb_hreadyout is %b before the fabric pin falls", ahb_hreadyout));
    rst_fabric_n = 1'b0;
    pin_fabric_edge = fabric_edge;
    #0.1;
    if (fabric_edge != pin_fabric_edge) bypass_miss("a fabric edge came before ahb_hreadyout was sampled");
    if (ahb_hreadyout !== 1'b0) begin
      bypass_miss($sformatf("ahb_hreadyout is %b before any fabric edge after the fabric pin fell", ahb_hreadyout));
    end
    repeat (FABRIC_RESET_CYCLES) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;

    if (bypass_misses == 0) begin
      $display("reset_bypass: PASS in test mode cir_ready follows the core pin at the first core edge on all %0d chains, %s",
               CHAINS, "and ahb_hreadyout follows the fabric pin before any fabric edge");
    end else begin
      $display("reset_bypass: FAIL %0d misses, first: %s", bypass_misses, bypass_first);
      $fatal(1);
    end
  endtask

  // LATENCY CHECK
  // The probe in every macro wrapper reports reads. Edge 0 of sample n is the
  // read of its newest tap, n + N - 1 - K0 with the reset calibration (offset
  // 0, unity centre coefficient), and sample n carries the nonzero tap n.
  bind toa_sram toa_read_probe u_read_probe (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in)
  );

  int read_edge [CHAINS][2];
  int command_edge [CHAINS][2];
  int power_edge [CHAINS][2];

  function automatic int newest_tap(int chain, int segment);
    return (latency_tap(chain, segment) + N - 1 - K0) % TAPS;
  endfunction

  function automatic void note_read(int chain, int segment, int tap, int edge_number);
    if (check == "latency" && tap == newest_tap(chain, segment) && read_edge[chain][segment] < 0) begin
      read_edge[chain][segment] = edge_number;
    end
  endfunction

  always @(negedge clk_core) begin
    if (check == "latency" && core_edge > CORE_RELEASE + 3) begin
      for (int k = 0; k < CHAINS; k++) begin
        for (int s = 0; s < 2; s++) begin
          if (dut.cmd_valid === 1'b1 && dut.cmd_tap === TAP_BITS'(newest_tap(k, s)) && command_edge[k][s] < 0) begin
            command_edge[k][s] = core_edge;
          end
          if (dut.u_adder_tree.power === COMBINED_POWER_BITS'(amplitude(k, s) * amplitude(k, s))
              && power_edge[k][s] < 0) begin
            power_edge[k][s] = core_edge;
          end
        end
      end
    end
  end

  function automatic bit latency_done();
    for (int k = 0; k < CHAINS; k++) begin
      for (int s = 0; s < 2; s++) begin
        if (power_edge[k][s] < 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // RUN
  initial begin
    if (!$value$plusargs("check=%s", check)) check = "";
    if (check != "four_state" && check != "latency" && check != "reset_bypass") begin
      $display("check_bench: FAIL no check named, give +check=four_state, +check=reset_bypass or +check=latency");
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      beat[k] = 0;
      cir_data[k] = '0;
      for (int s = 0; s < 2; s++) begin
        read_edge[k][s] = -1;
        command_edge[k][s] = -1;
        power_edge[k][s] = -1;
      end
    end

    wait (core_edge == CORE_RELEASE && fabric_edge >= FABRIC_RELEASE);
    @(negedge clk_core);
    streams_on = 1'b1;

    if (check == "four_state") begin
      wait (core_edge == CORE_RELEASE + SETTLE_CYCLES);
      @(negedge clk_core);
      if (unknown_samples == 0 && low_misses == 0) begin
        $display("four_state: PASS 0 unknown control outputs in %0d core and %0d fabric samples after minimum resets",
                 core_samples, fabric_samples);
      end else begin
        $display("four_state: FAIL %0d unknown and %0d not low in reset, in %0d core and %0d fabric samples, first: %s",
                 unknown_samples, low_misses, core_samples, fabric_samples, first_miss);
        $fatal(1);
      end
    end else if (check == "reset_bypass") begin
      reset_bypass_run();
    end else begin
      int worst;
      int misses;
      string detail;
      fork
        wait (latency_done());
        wait (core_edge == CORE_RELEASE + LATENCY_TIMEOUT);
      join_any
      @(negedge clk_core);
      misses = 0;
      worst = LATENCY;
      detail = "";
      for (int k = 0; k < CHAINS; k++) begin
        for (int s = 0; s < 2; s++) begin
          int edges;
          int lead;
          edges = power_edge[k][s] - read_edge[k][s];
          lead = read_edge[k][s] - command_edge[k][s];
          $display("latency: chain %0d segment %0d command %0d read %0d power %0d: %0d edges, read at C + %0d",
                   k, s, command_edge[k][s], read_edge[k][s], power_edge[k][s], edges, lead);
          if (read_edge[k][s] < 0 || power_edge[k][s] < 0 || command_edge[k][s] < 0) begin
            misses++;
            if (detail == "") detail = $sformatf("chain %0d segment %0d not seen", k, s);
          end else if (edges != LATENCY || lead != COMMAND_TO_READ) begin
            misses++;
            if (edges != LATENCY && (worst == LATENCY || edges > worst)) worst = edges;
            if (detail == "") detail = $sformatf("chain %0d segment %0d %0d edges, read at C + %0d", k, s, edges, lead);
          end
        end
      end
      if (misses == 0) begin
        $display("latency: PASS %0d edges from macro read to combined power on all %0d chain segments, read at C + %0d",
                 LATENCY, 2 * CHAINS, COMMAND_TO_READ);
      end else begin
        $display("latency: FAIL %0d of %0d chain segments off %0d edges (read at C + %0d), first: %s",
                 misses, 2 * CHAINS, LATENCY, COMMAND_TO_READ, detail);
        $fatal(1);
      end
    end
    $finish;
  end

endmodule
