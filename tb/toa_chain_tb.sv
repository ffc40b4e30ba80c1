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

  task automatic calibrate();
    for (int word = 0; word <= N; word++) begin
      cal_we = 1'b1;
      cal_addr = 3'(word);
      cal_data = (word == 0) ? 16'(random_range(0, 1023)) : random_coefficient(word - 1);
      cycles(1);
    end
    cal_we = 1'b0;
  endtask

  // The 1,024 beats of a measurement with random gaps, each held until taken,
  // or fewer when a reset is due
  task automatic ingest(int gap_percent, int stop_after);
    int taken;
    logic accepted;
    taken = 0;
    while (taken < 1024 && taken < stop_after) begin
      if (!cir_valid && random_range(0, 99) >= gap_percent) begin
        cir_valid = 1'b1;
        cir_data = {random_part(), random_part(), random_part(), random_part()};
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
    calibrate();
    ingest(gap_percent, reset_at == 0 ? random_range(1, 1023) : 1 << 30);
    if (reset_at == 0) begin
      reset(RESET_CYCLES);
      return;
    end
    read_pass(random_range(0, 1023), NOISE_TAPS + N - 1, 1 << 30);
    cycles(random_range(12, 40));
    read_pass(random_range(0, 1023), reset_at == 1 ? TAPS + N - 1 : random_range(N, 300),
              reset_at == 1 ? random_range(1, 600) : 1 << 30);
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

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "passes";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h2545_f491_4f6c_dd1d ^ 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    repeat (4) void'(random_word());
    errors = 0;
    beats_taken = 0;
    resets_done = 0;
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
    // The last measurement of the resets run is left whole, so that every run
    // checks samples.
    for (int round = 0; round < MEASUREMENTS; round++) begin
      int reset_at;
      reset_at = (test_name == "resets" && round < MEASUREMENTS - 1) ? random_range(-1, 1) : -1;
      measurement(test_name == "passes" ? 0 : 30, reset_at);
    end
    cycles(20);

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
