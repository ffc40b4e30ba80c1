// Testbench of one chain partition at its own ports, with read passes as the top's sequencer issues them.
module toa_chain_tb;

  import toa_pkg::*;

  localparam int N = INTERP_TAPS;
  localparam int RESET_CYCLES = 4;
  localparam int MEASUREMENTS = 4;

  // CLOCK
  logic clk_core;
  real period_ns;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // DEVICE UNDER TEST
  logic                         rst_core_n;
  logic                         test_mode;
  logic                         scan_en;
  logic [CHAIN_SCAN_CHAINS-1:0] scan_in;
  logic [CHAIN_SCAN_CHAINS-1:0] scan_out;
  logic                         cir_valid;
  logic [63:0]                  cir_data;
  logic                         cir_ready;
  logic                         buf_start;
  logic                         buf_full;
  logic                         buf_release;
  logic                         cmd_valid;
  logic [TAP_BITS-1:0]          cmd_tap;
  logic                         cal_we;
  logic [2:0]                   cal_addr;
  logic [15:0]                  cal_data;
  logic [CHAIN_POWER_BITS-1:0]  pwr_data;

  toa_chain dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cir_valid   (cir_valid),
    .cir_data    (cir_data),
    .cir_ready   (cir_ready),
    .buf_start   (buf_start),
    .buf_full    (buf_full),
    .buf_release (buf_release),
    .cmd_valid   (cmd_valid),
    .cmd_tap     (cmd_tap),
    .cal_we      (cal_we),
    .cal_addr    (cal_addr),
    .cal_data    (cal_data),
    .pwr_data    (pwr_data)
  );

  // POWER SAMPLES AND HOLD
  int monitor_errors;
  int samples_checked;

  toa_chain_monitor u_monitor (
    .clk             (clk_core),
    .reset_n         (rst_core_n),
    .cir_valid       (cir_valid),
    .cir_data        (cir_data),
    .cir_ready       (cir_ready),
    .buf_start       (buf_start),
    .buf_full        (buf_full),
    .buf_release     (buf_release),
    .cal_we          (cal_we),
    .cal_addr        (cal_addr),
    .cal_data        (cal_data),
    .cmd_valid       (cmd_valid),
    .cmd_tap         (cmd_tap),
    .pwr_data        (pwr_data),
    .errors          (monitor_errors),
    .samples_checked (samples_checked)
  );

  // RANDOM NUMBERS
  string test_name;
  int seed;
  int errors;
  int beats_taken;
  int resets_done;
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 5) $display("BENCH FAIL %s: %s (%0t)", test_name, what, $realtime);
  endtask

  // One I or Q part: full scale, small or at the limits
  function automatic logic [15:0] random_part();
    case (random_range(0, 3))
      0: return 16'(random_range(-8, 8));
      1: return random_range(0, 1) == 1 ? 16'h7fff : 16'h8000;
      default: return random_word()[15:0];
    endcase
  endfunction

  function automatic logic [15:0] random_coefficient(int k);
    case (random_range(0, 5))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'(random_range(-64, 64));
      3: return (k == (N - 1) / 2) ? 16'h4000 : 16'h0000;
      default: return random_word()[15:0];
    endcase
  endfunction

  // PORT TASKS
  // Inputs change half a cycle before the edge that samples them.
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reset(int length);
    rst_core_n = 1'b0;
    cir_valid = 1'b0;
    cmd_valid = 1'b0;
    cal_we = 1'b0;
    buf_release = 1'b0;
    cycles(length);
    rst_core_n = 1'b1;
    resets_done++;
    cycles(2);
  endtask

  // The calibration bus is shared by eight chains, so this chain's words sit
  // in one of eight slots and the other slots carry words with cal_we low.
  task automatic calibrate();
    int slot;
    slot = random_range(0, 7);
    for (int write = 0; write < 8 * (N + 1); write++) begin
      int word;
      word = write % (N + 1);
      cal_we = write / (N + 1) == slot;
      cal_addr = 3'(word);
      cal_data = (word == 0) ? 16'(random_range(0, 1023)) : random_coefficient(word - 1);
      cycles(1);
    end
    cal_we = 1'b0;
  endtask

  // The 1,024 beats of a measurement with random gaps, each held until taken,
  // or fewer when a reset is due. With gaps, beat 1023 always follows one,
  // since the ingest finds the last beat by a separate term then.
  task automatic ingest(int gap_percent, int stop_after);
    int taken;
    logic accepted;
    logic last_gap_done;
    taken = 0;
    last_gap_done = 1'b0;
    while (taken < 1024 && taken < stop_after) begin
      if (!cir_valid && gap_percent > 0 && taken == 1023 && !last_gap_done) begin
        last_gap_done = 1'b1;
      end else if (!cir_valid && random_range(0, 99) >= gap_percent) begin
        cir_valid = 1'b1;
        for (int part = 0; part < 4; part++) cir_data[16*part +: 16] = random_part();
      end
      @(posedge clk_core);
      accepted = cir_valid && cir_ready;
      @(negedge clk_core);
      if (accepted) begin
        taken++;
        beats_taken++;
        cir_valid = 1'b0;
      end
    end
    if (taken == 1024) begin
      int wait_cycles;
      wait_cycles = 0;
      while (!buf_full && wait_cycles < 8) begin
        cycles(1);
        wait_cycles++;
      end
      if (!buf_full) fail("buf_full still low eight cycles after beat 1,023");
      if (cir_ready) fail("cir_ready high with full buffers");
    end
  endtask

  // Consecutive reads from a tap, as in the noise and detection passes
  task automatic read_pass(int first, int length, int stop_after);
    for (int read = 0; read < length && read < stop_after; read++) begin
      cmd_valid = 1'b1;
      cmd_tap = TAP_BITS'(first + read);
      cycles(1);
    end
    cmd_valid = 1'b0;
  endtask

  task automatic release_buffers();
    buf_release = 1'b1;
    cycles(1);
    buf_release = 1'b0;
  endtask

  // MEASUREMENTS
  // A reset at 0 falls mid-ingest, at 1 mid-pass, and at -1 not at all.
  task automatic measurement(int gap_percent, int reset_at);
    int first;
    int length;
    int stop_after;
    calibrate();
    ingest(gap_percent, reset_at == 0 ? random_range(1, 1023) : 1 << 30);
    if (reset_at == 0) begin
      reset(RESET_CYCLES);
      return;
    end
    read_pass(random_range(0, 1023), NOISE_TAPS + N - 1, 1 << 30);
    cycles(random_range(12, 40));
    first = random_range(0, 1023);
    length = reset_at == 1 ? TAPS + N - 1 : random_range(N, 300);
    stop_after = reset_at == 1 ? random_range(1, 600) : 1 << 30;
    read_pass(first, length, stop_after);
    if (reset_at == 1) begin
      reset(RESET_CYCLES);
      return;
    end
    cycles(random_range(12, 40));
    read_pass(random_range(0, 1023), TAPS + N - 1, 1 << 30);
    cycles(1);
    release_buffers();
    cycles(random_range(0, 40));
  endtask

  // WORKLOAD
  // Every stream at full rate, with the calibration writes, read passes and
  // release that the top's sequencer gives chain 0, edge for edge.
  localparam int WORKLOAD_MEASUREMENTS = 6;
  localparam int CALIBRATION_WRITES = 8 * (N + 1);
  localparam int NOISE_READS = NOISE_TAPS + N - 1;
  localparam int DETECTION_READS = TAPS + N - 1;
  localparam int DETECTION_WAIT = N + 263;      // R0 to D0
  localparam int MEASUREMENT_CYCLES = 10 * N + 2324;
  localparam int NOISE_AMPLITUDE = 120;

  int edge_count;

  always @(posedge clk_core) edge_count++;

  // Noise on every tap and three paths in both segments, each path turned by a
  // random multiple of 90 degrees in each segment
  function automatic void workload_taps(int measurement, ref logic [63:0] beats [1024]);
    logic [15:0] tap_i [2][1024];
    logic [15:0] tap_q [2][1024];
    int path_tap [3];
    int path_i [3];
    int path_q [3];
    if (measurement < 3) path_tap = '{1016 + 3 * measurement, 1017 + 3 * measurement, 1023};
    else path_tap = '{100 + 150 * measurement, 102 + 150 * measurement, 109 + 150 * measurement};
    path_i = '{3000, 9000, -4000};
    path_q = '{-2000, 7000, 1500};
    for (int segment = 0; segment < 2; segment++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_i[segment][tap] = 16'(random_range(-NOISE_AMPLITUDE, NOISE_AMPLITUDE));
        tap_q[segment][tap] = 16'(random_range(-NOISE_AMPLITUDE, NOISE_AMPLITUDE));
      end
      for (int path = 0; path < 3; path++) begin
        int turn, value_i, value_q;
        turn = random_range(0, 3);
        value_i = turn == 0 ? path_i[path] : turn == 1 ? -path_q[path] : turn == 2 ? -path_i[path] : path_q[path];
        value_q = turn == 0 ? path_q[path] : turn == 1 ? path_i[path] : turn == 2 ? -path_q[path] : -path_i[path];
        tap_i[segment][path_tap[path]] = 16'(int'($signed(tap_i[segment][path_tap[path]])) + value_i);
        tap_q[segment][path_tap[path]] = 16'(int'($signed(tap_q[segment][path_tap[path]])) + value_q);
      end
    end
    for (int beat = 0; beat < 1024; beat++) begin
      int segment, tap;
      segment = beat / 512;
      tap = 2 * (beat % 512);
      beats[beat] = {tap_q[segment][tap + 1], tap_i[segment][tap + 1], tap_q[segment][tap], tap_i[segment][tap]};
    end
  endfunction

  // The estimator's stream: a beat is always offered, and the next one follows
  // at the edge after it is taken.
  task automatic workload_stream();
    logic [63:0] beats [1024];
    logic accepted;
    for (int measurement = 0; measurement < WORKLOAD_MEASUREMENTS; measurement++) begin
      workload_taps(measurement, beats);
      for (int beat = 0; beat < 1024; ) begin
        cir_valid = 1'b1;
        cir_data = beats[beat];
        @(posedge clk_core);
        accepted = cir_ready;
        @(negedge clk_core);
        if (accepted) begin
          beat++;
          beats_taken++;
        end
      end
    end
    cir_valid = 1'b0;
  endtask

  // The top's workload calibration by chain. The bus carries every chain's
  // words, and cal_we marks chain 0's.
  function automatic logic [15:0] workload_calibration(int chain, int address);
    if (address == 0) return 16'(3 * chain);
    return address - 1 == (N - 1) / 2 ? 16'h3800 : 16'h0900;
  endfunction

  task automatic run_workload();
    int full_edge;
    int longest;
    full_edge = -1;
    longest = 0;
    fork
      workload_stream();
    join_none

    for (int measurement = 0; measurement < WORKLOAD_MEASUREMENTS; measurement++) begin
      while (!buf_full) cycles(1);
      if (full_edge >= 0) longest = edge_count - full_edge > longest ? edge_count - full_edge : longest;
      full_edge = edge_count;

      // S is two edges after buf_full rises, and write w is loaded at S + 1 + w.
      cycles(3);
      cmd_tap = TAP_BITS'(NOISE_FIRST - (N - 1) / 2);
      for (int write = 0; write < CALIBRATION_WRITES; write++) begin
        cal_we = write < N + 1;
        cal_addr = 3'(write % (N + 1));
        cal_data = workload_calibration(write / (N + 1), write % (N + 1));
        cycles(1);
      end
      cal_we = 1'b0;

      read_pass(NOISE_FIRST - (N - 1) / 2, NOISE_READS, 1 << 30);
      cmd_tap = TAP_BITS'(NOISE_FIRST - (N - 1) / 2 + NOISE_READS - 1);
      cycles(DETECTION_WAIT - NOISE_READS);
      read_pass(TAPS - (N - 1) / 2, DETECTION_READS, 1 << 30);
      cmd_tap = TAP_BITS'(TAPS - (N - 1) / 2 + DETECTION_READS - 1);
      release_buffers();
      if (buf_full) cycles(1);
      if (buf_full) fail("buf_full still high two edges after the release");
    end
    cycles(20);

    $display("FIGURE measurement_cycles %0d", longest);
    if (longest != MEASUREMENT_CYCLES) begin
      fail($sformatf("measurement interval %0d cycles, expected %0d", longest, MEASUREMENT_CYCLES));
    end
    if (beats_taken != WORKLOAD_MEASUREMENTS * 1024) fail($sformatf("%0d beats taken", beats_taken));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "passes";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h2545_f491_4f6c_dd1d ^ 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    repeat (4) void'(random_word());
    errors = 0;
    beats_taken = 0;
    resets_done = 0;
    rst_core_n = 1'b0;
    cir_valid = 1'b0;
    cmd_valid = 1'b0;
    cal_we = 1'b0;
    buf_release = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cir_data = '0;
    cmd_tap = '0;
    cal_addr = '0;
    cal_data = '0;

    fork
      begin
        #(200_000.0);
        fail("watchdog");
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    @(negedge clk_core);
    reset(RESET_CYCLES);
    if (test_name == "workload") begin
      run_workload();
    end else begin
      // The last measurement of the resets run is left whole, so that every
      // run checks samples.
      for (int round = 0; round < MEASUREMENTS; round++) begin
        int reset_at;
        reset_at = (test_name == "resets" && round < MEASUREMENTS - 1) ? random_range(-1, 1) : -1;
        measurement(test_name == "passes" ? 0 : 30, reset_at);
      end
      cycles(20);
    end

    errors += monitor_errors;
    if (samples_checked == 0) fail("no power sample was checked");
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%s failed", test_name);
    end else begin
      $display("%s: %0d beats, %0d resets, %0d power samples checked", test_name, beats_taken, resets_done,
               samples_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
