// Self-checking testbench of the time-of-arrival combiner against its reference model.
module toa_tb;

  import toa_pkg::*;

  localparam int N = INTERP_TAPS;
  localparam int K0 = (N - 1) / 2;
  localparam int CHAIN_COUNT = 8;
  localparam int MEASUREMENT_CYCLES = 10 * N + 2324;
  localparam int CORE_RESET_MIN = 24;
  localparam int FABRIC_RESET_MIN = 8;

  // Sequencer phases as the model numbers them
  localparam int PHASE_NOISE = 2;
  localparam int PHASE_WAIT = 3;
  localparam int PHASE_DETECTION = 4;
  localparam int PHASE_FIT = 5;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_SCALE = 12'h00C;

  // ===========================================================================
  // CLOCKS
  // ===========================================================================

  logic clk_core;
  logic clk_fabric;
  real core_period_ns;
  real fabric_period_ns;
  real fabric_phase_ns;

  initial begin
    core_period_ns = 0.909;
    fabric_period_ns = 2.5;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The core's edges fall on whole and half picoseconds and the fabric's a
  // quarter picosecond off them, so no two edges of the clocks coincide and
  // every crossing has one order.
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    fabric_phase_ns = 0.00025 + real'((phase_seed * 7919) % 2500) / 1000.0;
    clk_fabric = 1'b0;
    #(fabric_phase_ns);
    forever begin
      clk_fabric = 1'b1;
      #(fabric_period_ns / 2.0);
      clk_fabric = 1'b0;
      #(fabric_period_ns / 2.0);
    end
  end

  // ===========================================================================
  // DEVICE UNDER TEST
  // ===========================================================================

  logic rst_core_n;
  logic rst_fabric_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic [7:0] cir_valid;
  logic [7:0][63:0] cir_data;
  logic [7:0] cir_ready;
  logic res_valid;
  logic [47:0] res_data;
  logic res_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  toa_combiner dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ===========================================================================
  // REFERENCE MODEL
  // ===========================================================================

  logic [7:0] model_cir_ready;
  logic model_res_valid;
  logic [47:0] model_res_data;
  logic model_hreadyout;
  logic model_hresp;
  logic [31:0] model_hrdata;
  logic model_read_phase;
  logic model_core_known;
  logic model_fabric_known;

  toa_model model (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .cir_valid     (cir_valid),
    .cir_data      (cir_data),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .cir_ready     (model_cir_ready),
    .res_valid     (model_res_valid),
    .res_data      (model_res_data),
    .ahb_hreadyout (model_hreadyout),
    .ahb_hresp     (model_hresp),
    .ahb_hrdata    (model_hrdata),
    .read_phase    (model_read_phase),
    .core_known    (model_core_known),
    .fabric_known  (model_fabric_known)
  );

  // ===========================================================================
  // CHECKS
  // ===========================================================================

  string test_name;
  int seed;
  int mismatches;
  longint core_cycle;
  longint fabric_cycle;
  int records_seen;
  longint last_record_rise;
  longint max_record_interval;
  logic res_valid_seen;
  int error_responses;
  int compare_hold;        // core edges left without comparison to the model

  task automatic mismatch(string what);
    mismatches++;
    $display("BENCH FAIL %s: %s at core cycle %0d fabric cycle %0d (%0t)", test_name, what, core_cycle,
             fabric_cycle, $realtime);
    if (mismatches >= 10) finish_bench();
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (compare_hold > 0) begin
      compare_hold--;
    end else if (model_core_known) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cir_ready[chain] !== model_cir_ready[chain]) begin
          mismatch($sformatf("cir%0d_ready is %b, model %b", chain, cir_ready[chain], model_cir_ready[chain]));
        end
      end
      if (res_valid !== model_res_valid) begin
        mismatch($sformatf("res_valid is %b, model %b (model record %h)", res_valid, model_res_valid,
                           model_res_data));
      end else if (res_valid && res_data !== model_res_data) begin
        mismatch($sformatf("res_data is %s, model %s", describe_record(res_data), describe_record(model_res_data)));
      end
    end

    // Records and their spacing
    if (model_core_known && res_valid === 1'b1 && !res_valid_seen) begin
      if (records_seen > 0 && core_cycle - last_record_rise > max_record_interval) begin
        max_record_interval = core_cycle - last_record_rise;
      end
      last_record_rise = core_cycle;
      records_seen++;
      if (verbose) $display("record %0d at core cycle %0d: %s", records_seen, core_cycle, describe_record(res_data));
    end
    res_valid_seen = (res_valid === 1'b1) && !(res_ready === 1'b1);
  end

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (fabric_cycle >= trace_from && fabric_cycle <= trace_to) begin
      $display("fabric %0d: rst %b sel %b trans %b addr %h write %b size %0d wdata %h | dut ready %b resp %b rdata %h | model ready %b resp %b rdata %h | req %b ack %b",
               fabric_cycle, rst_fabric_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_hreadyout, ahb_hresp, ahb_hrdata, model_hreadyout, model_hresp, model_hrdata, model.req_sync2,
               model.ack);
    end
    if (model_fabric_known) begin
      if (ahb_hreadyout !== model_hreadyout) begin
        mismatch($sformatf("ahb_hreadyout is %b, model %b", ahb_hreadyout, model_hreadyout));
      end
      if (ahb_hresp !== model_hresp) begin
        mismatch($sformatf("ahb_hresp is %b, model %b", ahb_hresp, model_hresp));
      end
      if (model_read_phase && model_hreadyout && ahb_hrdata !== model_hrdata) begin
        mismatch($sformatf("ahb_hrdata is %h, model %h", ahb_hrdata, model_hrdata));
      end
    end
  end

  function automatic string describe_record(logic [47:0] record);
    return $sformatf("seq %0d arrival %0d+%0d/256 peak %0d detected %b none %b clamped %b edge %b", record[47:32],
                     record[17:8], record[7:0], record[27:18], record[28], record[29], record[30], record[31]);
  endfunction

  // ===========================================================================
  // IMPULSE RESPONSES
  // ===========================================================================

  typedef struct {
    int noise;             // amplitude of uniform noise on every tap of every chain
    int noise_from;        // first tap with noise
    int full_scale;        // nonzero: every tap random over the full 16-bit range
    int count;             // entries used
    int chain [12];        // -1: every chain and segment, with a random rotation
    int segment [12];
    int tap [12];
    int re [12];
    int im [12];
  } profile_t;

  profile_t profiles [int];
  profile_t default_profile;
  int default_paths;       // random paths added to the default profile
  logic [63:0] ndp_beats [2][CHAIN_COUNT][1024];
  int ndp_in_slot [2];

  function automatic profile_t empty_profile();
    profile_t profile;
    profile.noise = 0;
    profile.noise_from = 0;
    profile.full_scale = 0;
    profile.count = 0;
    for (int i = 0; i < 12; i++) begin
      profile.chain[i] = -1;
      profile.segment[i] = 0;
      profile.tap[i] = 0;
      profile.re[i] = 0;
      profile.im[i] = 0;
    end
    return profile;
  endfunction

  function automatic void add_path(ref profile_t profile, input int chain, input int segment, input int tap,
                                   input int re, input int im);
    profile.chain[profile.count] = chain;
    profile.segment[profile.count] = segment;
    profile.tap[profile.count] = tap;
    profile.re[profile.count] = re;
    profile.im[profile.count] = im;
    profile.count++;
  endfunction

  function automatic void push_profile(ref int ndp, input profile_t profile);
    profiles[ndp] = profile;
    ndp++;
  endfunction

  // The runs draw from their own generator, seeded by +seed, so that a seed
  // gives the same run in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic profile_t random_profile();
    profile_t profile;
    int first;
    profile = empty_profile();
    profile.noise = random_range(0, 3) == 0 ? 0 : random_range(1, 400);
    profile.noise_from = 0;
    first = random_range(0, 1023);
    for (int i = 0; i < default_paths; i++) begin
      int amplitude;
      amplitude = random_range(200, 12000);
      add_path(profile, -1, 0, (first + random_range(0, 60)) % 1024, random_range(-amplitude, amplitude),
               random_range(-amplitude, amplitude));
    end
    return profile;
  endfunction

  function automatic logic [15:0] clip16(int value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  // Taps of every chain and segment, packed into beats: beat b carries taps
  // 2j and 2j + 1 of segment b / 512, with j = b mod 512.
  function automatic void generate_ndp(int ndp);
    profile_t profile;
    logic [15:0] tap_re [2][1024];
    logic [15:0] tap_im [2][1024];
    int slot;
    slot = ndp % 2;
    profile = profiles.exists(ndp) ? profiles[ndp] : (default_paths > 0 ? random_profile() : default_profile);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int segment = 0; segment < 2; segment++) begin
        for (int tap = 0; tap < 1024; tap++) begin
          if (profile.full_scale != 0) begin
            tap_re[segment][tap] = 16'(random_word());
            tap_im[segment][tap] = 16'(random_word());
          end else if (profile.noise > 0 && tap >= profile.noise_from) begin
            tap_re[segment][tap] = 16'(random_range(-profile.noise, profile.noise));
            tap_im[segment][tap] = 16'(random_range(-profile.noise, profile.noise));
          end else begin
            tap_re[segment][tap] = '0;
            tap_im[segment][tap] = '0;
          end
        end
      end
      for (int i = 0; i < profile.count; i++) begin
        if (profile.chain[i] == -1) begin
          for (int segment = 0; segment < 2; segment++) begin
            int re, im, rotation;
            rotation = random_range(0, 3);
            re = (rotation == 0) ? profile.re[i] : (rotation == 1) ? -profile.im[i] :
                 (rotation == 2) ? -profile.re[i] : profile.im[i];
            im = (rotation == 0) ? profile.im[i] : (rotation == 1) ? profile.re[i] :
                 (rotation == 2) ? -profile.im[i] : -profile.re[i];
            tap_re[segment][profile.tap[i]] = clip16(int'($signed(tap_re[segment][profile.tap[i]])) + re);
            tap_im[segment][profile.tap[i]] = clip16(int'($signed(tap_im[segment][profile.tap[i]])) + im);
          end
        end else if (profile.chain[i] == chain) begin
          tap_re[profile.segment[i]][profile.tap[i]] = clip16(profile.re[i]);
          tap_im[profile.segment[i]][profile.tap[i]] = clip16(profile.im[i]);
        end
      end
      for (int beat = 0; beat < 1024; beat++) begin
        int segment, tap;
        segment = beat / 512;
        tap = 2 * (beat % 512);
        ndp_beats[slot][chain][beat] = {tap_im[segment][tap + 1], tap_re[segment][tap + 1],
                                        tap_im[segment][tap], tap_re[segment][tap]};
      end
    end
    ndp_in_slot[slot] = ndp;
  endfunction

  function automatic logic [63:0] beat_data(int ndp, int chain, int beat);
    if (ndp_in_slot[ndp % 2] != ndp) generate_ndp(ndp);
    return ndp_beats[ndp % 2][chain][beat];
  endfunction

  // ===========================================================================
  // CORE-SIDE DRIVERS: RESET, STREAMS, RESULT PORT
  // ===========================================================================

  // Tests change these between core edges, at the falling edge
  logic streams_on;
  int ndp_limit;                         // streams pause before this impulse response
  int gap_percent;                       // chance of an idle cycle before a beat
  int long_gap_permille;                 // chance of a long gap before a beat
  int long_gap_cycles;
  int ready_mode;                        // 0 held high, 1 random, 2 random with long stalls
  int ready_low_percent;
  int core_reset_request;
  int stall_request;

  int chain_ndp [CHAIN_COUNT];
  int chain_beat [CHAIN_COUNT];
  int chain_gap [CHAIN_COUNT];
  int start_delay [CHAIN_COUNT];         // ready cycles left idle before beat 0 of each impulse response
  int chain_start_wait [CHAIN_COUNT];
  int next_ndp;
  int core_reset_left;
  int stall_left;
  logic verbose;
  longint trace_from;
  longint trace_to;

  always @(posedge clk_core) begin
    logic [7:0] accepted;
    accepted = cir_valid & cir_ready;

    // Core reset, with every stream held low from assertion to release
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      rst_core_n <= 1'b0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n <= 1'b1;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          chain_ndp[chain] = next_ndp;
          chain_beat[chain] = 0;
        end
        next_ndp++;
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (accepted[chain] && core_reset_left == 0) begin
        if (verbose && chain_beat[chain] == 0) begin
          $display("chain %0d takes beat 0 of impulse response %0d at core cycle %0d", chain, chain_ndp[chain],
                   core_cycle);
        end
        chain_beat[chain]++;
        if (chain_beat[chain] == 1024) begin
          chain_beat[chain] = 0;
          chain_ndp[chain]++;
          chain_start_wait[chain] = start_delay[chain];
          if (chain_ndp[chain] >= next_ndp) next_ndp = chain_ndp[chain] + 1;
        end
      end
      if (core_reset_left > 0) begin
        cir_valid[chain] <= 1'b0;
      end else if (chain_start_wait[chain] > 0) begin
        if (cir_ready[chain] === 1'b1) chain_start_wait[chain]--;
        cir_valid[chain] <= 1'b0;
      end else if (!cir_valid[chain] || accepted[chain]) begin
        if (chain_gap[chain] > 0) chain_gap[chain]--;
        else if (random_range(0, 999) < long_gap_permille) chain_gap[chain] = random_range(1, long_gap_cycles);
        else if (random_range(0, 99) < gap_percent) chain_gap[chain] = random_range(0, 3);
        if (streams_on && chain_ndp[chain] < ndp_limit && chain_gap[chain] == 0) begin
          cir_valid[chain] <= 1'b1;
          cir_data[chain] <= beat_data(chain_ndp[chain], chain, chain_beat[chain]);
        end else begin
          cir_valid[chain] <= 1'b0;
          cir_data[chain] <= {random_word(), random_word()};
        end
      end
    end

    // Result port
    if (stall_request > 0) begin
      stall_left = stall_request;
      stall_request = 0;
    end
    if (stall_left > 0) begin
      stall_left--;
      res_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      res_ready <= 1'b1;
    end else begin
      if (ready_mode == 2 && random_range(0, 9999) < 2) stall_left = random_range(100, 3000);
      res_ready <= random_range(0, 99) >= ready_low_percent;
    end
  end

  // ===========================================================================
  // AHB-LITE MASTER AND FABRIC RESET
  // ===========================================================================

  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] data;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t ahb_address_request;
  ahb_request_t ahb_data_request;
  logic ahb_address_active;
  logic ahb_data_active;
  int ahb_next_id;
  int ahb_done_id;
  logic [31:0] ahb_read_data [int];
  logic ahb_error [int];
  int ahb_gap_max;
  int ahb_gap_left;
  int fabric_reset_request;
  int fabric_reset_left;

  always @(posedge clk_fabric) begin
    if (fabric_reset_request > 0) begin
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
      rst_fabric_n <= 1'b0;
    end else if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) rst_fabric_n <= 1'b1;
    end

    if (ahb_hready === 1'b1) begin
      if (ahb_data_active) begin
        ahb_read_data[ahb_data_request.id] = ahb_hrdata;
        ahb_error[ahb_data_request.id] = ahb_hresp;
        if (ahb_hresp === 1'b1) error_responses++;
        ahb_done_id = ahb_data_request.id;
      end
      ahb_data_active = ahb_address_active;
      ahb_data_request = ahb_address_request;
      ahb_hwdata <= ahb_address_active && ahb_address_request.write ? ahb_address_request.data : random_word();
      ahb_address_active = 1'b0;
      if (ahb_gap_left > 0) begin
        ahb_gap_left--;
      end else if (ahb_queue.size() > 0) begin
        ahb_address_request = ahb_queue.pop_front();
        ahb_address_active = 1'b1;
        ahb_gap_left = random_range(0, ahb_gap_max);
      end
      if (ahb_address_active) begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= ahb_address_request.addr;
        ahb_hwrite <= ahb_address_request.write;
        ahb_hsize <= ahb_address_request.size;
      end else begin
        // Idle cycles, sometimes selected with IDLE or BUSY
        ahb_hsel <= random_range(0, 3) == 0;
        ahb_htrans <= random_range(0, 3) == 0 ? 2'b01 : 2'b00;
        ahb_haddr <= 12'(random_word());
        ahb_hwrite <= 1'(random_word());
        ahb_hsize <= 3'b010;
      end
    end
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error,
                              input logic [2:0] size = 3'b010);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.data = data;
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    while (ahb_done_id < request.id) @(negedge clk_fabric);
    read_data = ahb_read_data[request.id];
    error = ahb_error[request.id];
    ahb_read_data.delete(request.id);
    ahb_error.delete(request.id);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, addr, data, unused, error);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, addr, '0, data, error);
  endtask

  // Posted transfers that no one waits for
  task automatic ahb_post(logic write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'b010);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.data = data;
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_drain();
    while (ahb_done_id < ahb_next_id - 1) @(negedge clk_fabric);
  endtask

  // ===========================================================================
  // TEST STEPS
  // ===========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk_core);
    if (verbose) $display("core reset for %0d cycles at core cycle %0d, phase %0d", cycles, core_cycle, model.phase);
    core_reset_request = cycles;
    core_cycles(cycles + 2);
  endtask

  task automatic reset_fabric(int cycles);
    @(negedge clk_fabric);
    if (verbose) $display("fabric reset for %0d cycles at fabric cycle %0d", cycles, fabric_cycle);
    fabric_reset_request = cycles;
    fabric_cycles(cycles + 2);
  endtask

  task automatic wait_records(int count);
    while (records_seen < count) @(negedge clk_core);
  endtask

  task automatic wait_phase(int phase);
    if (verbose) $display("waiting for phase %0d at core cycle %0d", phase, core_cycle);
    while (model.phase != phase) @(negedge clk_core);
  endtask

  task automatic wait_idle();
    while (model.busy || model_res_valid || model.req || model.ack || model.snap_state != model.SNAPSHOT_IDLE) begin
      @(negedge clk_core);
    end
    core_cycles(4);
  endtask

  function automatic logic [11:0] offset_address(int chain);
    return 12'(12'h100 + 32 * chain);
  endfunction

  function automatic logic [11:0] coef_address(int chain, int k);
    return 12'(12'h104 + 32 * chain + 4 * k);
  endfunction

  task automatic write_identity(int chain, int offset);
    ahb_write(offset_address(chain), 32'(offset));
    for (int k = 0; k < N; k++) ahb_write(coef_address(chain, k), (k == K0) ? 32'h4000 : 32'h0);
  endtask

  task automatic write_random_calibration(int chain);
    ahb_write(offset_address(chain), random_word());
    for (int k = 0; k < N; k++) begin
      int pick;
      pick = random_range(0, 5);
      ahb_write(coef_address(chain, k), pick == 0 ? 32'h8000 : pick == 1 ? 32'h7fff : pick == 2 ? 32'h0 :
                (k == K0) ? 32'(random_range(8192, 24000)) : 32'(16'(random_range(-9000, 9000))));
    end
  endtask

  task automatic commit();
    ahb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic start_streams();
    @(negedge clk_core);
    streams_on = 1'b1;
  endtask

  task automatic check(logic condition, string what);
    if (!condition) mismatch(what);
  endtask

  // ===========================================================================
  // RUNS
  // ===========================================================================

  // Sustained traffic: every stream at full rate, the result port always ready
  task automatic run_workload();
    for (int ndp = 0; ndp < 6; ndp++) begin
      profile_t profile;
      profile = empty_profile();
      profile.noise = 120;
      add_path(profile, -1, 0, (ndp < 3) ? 1016 + 3 * ndp : 100 + 150 * ndp, 3000, -2000);
      add_path(profile, -1, 0, (ndp < 3) ? 1016 + 3 * ndp + 1 : 100 + 150 * ndp + 2, 9000, 7000);
      add_path(profile, -1, 0, (ndp < 3) ? 1023 : 100 + 150 * ndp + 9, -4000, 1500);
      profiles[ndp] = profile;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      ahb_write(offset_address(chain), 32'(chain * 3));
      for (int k = 0; k < N; k++) ahb_write(coef_address(chain, k), (k == K0) ? 32'h3800 : 32'h0900);
    end
    commit();
    start_streams();
    wait_records(6);
    $display("FIGURE measurement_cycles %0d", max_record_interval);
    check(max_record_interval == MEASUREMENT_CYCLES,
          $sformatf("measurement interval %0d, expected %0d", max_record_interval, MEASUREMENT_CYCLES));
  endtask

  // Random gaps on every stream and back-pressure on the result port
  task automatic run_stalls();
    default_paths = 3;
    gap_percent = 25;
    long_gap_permille = 2;
    long_gap_cycles = 400;
    ready_mode = 2;
    ready_low_percent = 40;
    start_streams();
    wait_records(1);
    @(negedge clk_core);
    stall_request = 3000;
    wait_records(3);
    gap_percent = 5;
    long_gap_permille = 0;
    ready_mode = 1;
    ready_low_percent = 70;
    wait_records(5);
    @(negedge clk_core);
    stall_request = 2500;
    wait_records(6);

    // A waiting record holds the next detection pass past its earliest
    // start. The record is taken in the first cycle of that wait, then after
    // a random one.
    ready_mode = 0;
    for (int round = 0; round < 2; round++) begin
      @(negedge clk_core);
      stall_request = 1 << 20;
      wait_phase(PHASE_WAIT);
      core_cycles(round == 0 ? 0 : random_range(1, 1500));
      stall_left = 0;
      while (model.phase == PHASE_WAIT) @(negedge clk_core);
      if (verbose) $display("detection pass released at core cycle %0d", core_cycle);
    end
    wait_records(records_seen + 1);
  endtask

  // Calibration at its limits and commits at random cycles during measurements
  task automatic run_calibration();
    logic [31:0] value;
    int seq_expected;
    default_paths = 4;

    // Offsets 0 and 1023, coefficients at their limits
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      ahb_write(offset_address(chain), (chain % 2 == 0) ? 32'd0 : 32'd1023);
      for (int k = 0; k < N; k++) ahb_write(coef_address(chain, k), (chain < 4) ? 32'h7fff : 32'h8000);
    end
    ahb_write(ADDR_SCALE, 32'h0000ffff);
    commit();
    profiles[0] = empty_profile();
    profiles[0].full_scale = 1;
    profiles[1] = empty_profile();
    profiles[1].full_scale = 1;
    start_streams();
    wait_records(1);
    ahb_read(ADDR_STATUS, value);
    check(value[15:0] == 16'd0, $sformatf("COMMIT_SEQ %0d after the first measurement", value[15:0]));

    // A commit in an idle gap applies to the next measurement
    ndp_limit = 2;
    wait_records(2);
    wait_idle();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) write_identity(chain, (chain == 3) ? 1023 : chain);
    ahb_write(ADDR_SCALE, 32'h00000180);
    commit();
    seq_expected = int'(model.seq_next);
    @(negedge clk_core);
    ndp_limit = 1 << 30;
    wait_records(3);
    ahb_read(ADDR_STATUS, value);
    check(value[15:0] == 16'(seq_expected) && value[16] == 1'b0,
          $sformatf("STATUS %h after an idle commit, expected COMMIT_SEQ %0d", value, seq_expected));
    check(model.used_offset[3] == 10'd1023 && model.used_scale == 16'h0180,
          "the idle commit was not used by the next measurement");

    // Staging writes and commits at random cycles while measurements run
    ahb_gap_max = 6;
    for (int round = 0; round < 90; round++) begin
      int pick;
      pick = random_range(0, 9);
      if (pick < 5) write_random_calibration(random_range(0, 7));
      else if (pick < 6) ahb_write(ADDR_SCALE, 32'(random_range(0, 65535)));
      else if (pick < 8) commit();
      else ahb_read(ADDR_STATUS, value);
      fabric_cycles(random_range(0, 120));
    end

    // Commits that meet a snapshot in progress
    for (int round = 0; round < 3; round++) begin
      while (!model.req) @(negedge clk_core);
      write_random_calibration(round);
      commit();
      ahb_read(ADDR_STATUS, value);
      while (model.req) @(negedge clk_core);
    end
    wait_records(records_seen + 2);
  endtask

  // Detection cases, each measurement with its own impulse response
  task automatic run_detection();
    profile_t profile;
    int ndp;
    int s;
    ndp = 0;
    s = 100;

    // First path is the peak, with and without neighbours
    profile = empty_profile();
    add_path(profile, -1, 0, 300, 5000, 3000);
    push_profile(ndp, profile);
    profile = empty_profile();
    profile.noise = 30;
    profile.noise_from = 700;
    add_path(profile, 0, 0, 511, 20000, 0);
    add_path(profile, 0, 0, 512, 300, 0);
    add_path(profile, 0, 0, 510, 100, 50);
    push_profile(ndp, profile);

    // First path at the oldest history entry, with a neighbour below threshold
    profile = empty_profile();
    profile.noise = 20;
    profile.noise_from = 768;
    add_path(profile, 0, 0, 351, 60, 0);
    add_path(profile, 0, 0, 352, 900, 0);
    add_path(profile, 0, 0, 353, 500, 0);
    add_path(profile, 0, 0, 400, 25000, 0);
    push_profile(ndp, profile);

    // One beyond the oldest entry, then a larger peak after the first
    profile = empty_profile();
    profile.noise = 20;
    profile.noise_from = 768;
    add_path(profile, 0, 0, 351, 900, 0);
    add_path(profile, 0, 0, 370, 900, 0);
    add_path(profile, 0, 0, 400, 20000, 0);
    add_path(profile, 0, 0, 430, 1200, 0);
    add_path(profile, 0, 0, 440, 25000, 0);
    add_path(profile, 0, 0, 520, 9000, 0);
    add_path(profile, 0, 0, 600, 26000, 0);
    push_profile(ndp, profile);

    // No tap above threshold
    profiles[ndp++] = empty_profile();

    // Equal maxima keep the earliest, and first paths at taps 0, 1, 1022 and 1023
    profile = empty_profile();
    add_path(profile, 0, 1, 0, 3000, 0);
    add_path(profile, 0, 1, 20, 9000, 0);
    add_path(profile, 0, 1, 40, 9000, 0);
    push_profile(ndp, profile);
    profile = empty_profile();
    profile.noise = 10;
    profile.noise_from = 900;
    add_path(profile, 3, 0, 0, 20, 0);
    add_path(profile, 3, 0, 1, 3000, 0);
    add_path(profile, 3, 0, 2, 2000, 0);
    add_path(profile, 3, 0, 30, 9000, 0);
    push_profile(ndp, profile);
    profile = empty_profile();
    add_path(profile, 5, 1, 1022, 4000, 0);
    add_path(profile, 5, 1, 1023, 6000, 0);
    push_profile(ndp, profile);
    profile = empty_profile();
    add_path(profile, 6, 0, 1023, 100, 100);
    push_profile(ndp, profile);

    // Crossings in taps 976 to 1023, then a first path in taps 0 to 47
    profile = empty_profile();
    for (int i = 0; i < 8; i++) add_path(profile, -1, 0, 976 + 6 * i + (i == 7 ? 5 : 0), 2000 + 500 * i, 100);
    push_profile(ndp, profile);
    profile = empty_profile();
    profile.noise = 5;
    profile.noise_from = 900;
    add_path(profile, -1, 0, 12, 600, 0);
    add_path(profile, -1, 0, 40, 8000, 0);
    push_profile(ndp, profile);

    // Fit cases on powers a, b, c around the first path f = 200, threshold
    // about 15 s^2 from one tail tap: 10 20 40, 10 20 29, 10 20 30, 10 20 20, 10 20 13
    for (int fit = 0; fit < 5; fit++) begin
      profile = empty_profile();
      add_path(profile, 0, 0, 199, 3 * s, s);
      add_path(profile, 0, 0, 200, 4 * s, 2 * s);
      case (fit)
        0: add_path(profile, 0, 0, 201, 6 * s, 2 * s);
        1: add_path(profile, 0, 0, 201, 5 * s, 2 * s);
        2: begin
          add_path(profile, 0, 0, 201, 5 * s, 2 * s);
          add_path(profile, 0, 1, 201, s, 0);
        end
        3: add_path(profile, 0, 0, 201, 4 * s, 2 * s);
        default: add_path(profile, 0, 0, 201, 3 * s, 2 * s);
      endcase
      add_path(profile, 0, 0, 230, 20000, 0);
      add_path(profile, 0, 0, 900, 3000, 1000);
      push_profile(ndp, profile);
    end

    // Falling edge after the first path, a > c
    profile = empty_profile();
    add_path(profile, 0, 0, 199, 3 * s, s);
    add_path(profile, 0, 0, 200, 6 * s, 2 * s);
    add_path(profile, 0, 0, 201, 2 * s, 0);
    add_path(profile, 0, 0, 202, 20000, 0);
    add_path(profile, 0, 0, 900, 3000, 1000);
    push_profile(ndp, profile);

    // Peak in taps 1016 to 1023, back to back
    for (int i = 0; i < 2; i++) begin
      profile = empty_profile();
      profile.noise = 50;
      add_path(profile, -1, 0, 1016 + 7 * i, 12000, 5000);
      add_path(profile, -1, 0, 1010 + i, 3000, 0);
      push_profile(ndp, profile);
    end

    // The last sample moves the first path onto an edge tap and off one. A
    // fit that takes its tap before the last sample is stepped reports the
    // earlier first path's edge flag.
    profile = empty_profile();
    add_path(profile, -1, 0, 300, 4000, 0);
    add_path(profile, -1, 0, 1023, 12000, 0);
    push_profile(ndp, profile);
    profile = empty_profile();
    add_path(profile, -1, 0, 0, 3000, 0);
    add_path(profile, -1, 0, 20, 6000, 0);
    add_path(profile, -1, 0, 1000, 3000, 0);
    add_path(profile, -1, 0, 1023, 12000, 0);
    push_profile(ndp, profile);

    // First path at each distance before the peak that the history holds
    for (int age = 1; age <= 48; age++) begin
      profile = empty_profile();
      profile.noise = 20;
      profile.noise_from = 768;
      add_path(profile, 0, 0, 299, 60, 0);
      add_path(profile, 0, 0, 300, 900, 0);
      if (age > 1) add_path(profile, 0, 0, 301, 300 + 12 * age, 0);
      add_path(profile, 0, 0, 300 + age, 25000, 0);
      push_profile(ndp, profile);
    end

    start_streams();
    wait_records(ndp);
  endtask

  // First paths whose fit and search show an error in a single power bit
  task automatic run_first_paths();
    profile_t profile;
    int ndp;
    int weak_count;
    logic [1:0] signs [CHAIN_COUNT][2];
    ndp = 0;

    // Weak first paths just above a low threshold, at every distance from
    // the peak that reaches the history. The neighbours of the first path
    // are below 128 and the first path below 4,096, so that an error of one
    // power bit from bit 7 up moves the fraction by at least one step.
    for (int age = 2; age <= HISTORY; age++) begin
      profile = empty_profile();
      profile.noise = 2;
      profile.noise_from = 768;
      add_path(profile, 0, 0, 299, random_range(0, 7), random_range(0, 7));
      add_path(profile, 0, 0, 300, random_range(24, 44), random_range(0, 44));
      add_path(profile, 0, 0, 301, random_range(0, 7), random_range(0, 7));
      add_path(profile, 0, 0, 300 + age, 25000, 0);
      push_profile(ndp, profile);
    end

    // Strong first paths at the oldest history entry, with powers of random
    // bits up to bit 34 that have passed every history stage
    for (int round = 0; round < 3; round++) begin
      profile = empty_profile();
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int segment = 0; segment < 2; segment++) begin
          for (int tap = 299; tap <= 301; tap++) begin
            add_path(profile, chain, segment, tap, random_range(-12000, 12000), random_range(-12000, 12000));
          end
        end
      end
      add_path(profile, -1, 0, 348, 30000, 30000);
      push_profile(ndp, profile);
    end

    // A first path 26 samples before the peak and one more crossing 5
    // samples before it, with nothing above threshold between. A mask bit
    // of the search that is lost for one pair of ages shows only with flags
    // at exactly those two.
    profile = empty_profile();
    add_path(profile, 0, 0, 300, 30, 0);
    add_path(profile, 0, 0, 321, 30, 0);
    add_path(profile, 0, 0, 326, 20000, 0);
    push_profile(ndp, profile);

    weak_count = ndp;
    ndp_limit = weak_count;
    start_streams();
    wait_records(weak_count);
    wait_idle();

    // Single taps of +-1 on every chain and segment, with coefficients a few
    // units short of a rounding tie, so that every interpolated sample
    // around the first path is that close to rounding the other way.
    // Coefficients k > 1 give 0 and k <= 1 give +-1, and the noise is zero,
    // so the threshold is zero too. A small error in any partial product
    // then either moves the first path or changes one of the fit's powers
    // of 32.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      ahb_write(offset_address(chain), 32'h0);
      for (int k = 0; k < N; k++) begin
        int magnitude;
        magnitude = (k > 1 ? 8191 : 24575) - random_range(0, 3);
        ahb_write(coef_address(chain, k), 32'(16'(random_range(0, 1) == 1 ? magnitude : -magnitude)));
      end
    end
    commit();

    // Two measurements for each macro of the tap buffers, the second with
    // every sign of the first inverted, so that errors of both signs meet a
    // tie on their side
    for (int round = 0; round < 8; round++) begin
      int tap;
      tap = (round / 2 % 2 == 0 ? 300 : 812) + round / 4;
      profile = empty_profile();
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int segment = 0; segment < 2; segment++) begin
          signs[chain][segment] = (round % 2 == 0) ? 2'(random_word()) : ~signs[chain][segment];
          add_path(profile, chain, segment, tap, signs[chain][segment][0] ? 1 : -1, signs[chain][segment][1] ? 1 : -1);
        end
      end
      add_path(profile, 0, 0, tap + random_range(6, 40), 20000, 0);
      push_profile(ndp, profile);
    end
    @(negedge clk_core);
    ndp_limit = ndp;
    wait_records(ndp);
  endtask

  // Core reset alone in each phase, streams restarting at beat 0
  task automatic run_core_resets();
    logic [31:0] value;
    default_paths = 3;
    gap_percent = 10;
    ahb_gap_max = 20;
    start_streams();

    // Mid-ingest
    core_cycles(random_range(100, 900));
    reset_core(CORE_RESET_MIN);
    wait_records(1);

    // Mid-noise pass, with a commit on its way
    wait_phase(PHASE_NOISE);
    core_cycles(random_range(0, 200));
    write_random_calibration(2);
    fork
      commit();
    join_none
    reset_core(CORE_RESET_MIN);
    wait_records(2);

    // Mid-detection
    wait_phase(PHASE_DETECTION);
    core_cycles(random_range(0, 1000));
    reset_core(CORE_RESET_MIN + 7);
    wait_records(3);

    // Mid-fit
    wait_phase(PHASE_FIT);
    core_cycles(random_range(0, 5));
    reset_core(CORE_RESET_MIN);
    wait_records(4);

    // Record waiting on the result port
    @(negedge clk_core);
    stall_request = 5000;
    wait_phase(PHASE_WAIT);
    core_cycles(50);
    reset_core(CORE_RESET_MIN);

    // During the snapshot, then at each cycle of the acknowledge's crossing
    while (!model.req) @(negedge clk_core);
    core_cycles(random_range(0, 12));
    reset_core(CORE_RESET_MIN);
    for (int delay = 0; delay < 8; delay++) begin
      while (!model.req) @(negedge clk_core);
      if (delay % 2 == 0) begin
        fork
          commit();
        join_none
      end
      while (!model.ack) @(negedge clk_core);
      core_cycles(delay);
      reset_core(CORE_RESET_MIN);
      ahb_read(ADDR_STATUS, value);
    end
    wait_records(records_seen + 2);

    // In test mode the top and the partitions take the core pin itself, so
    // a waiting record and every cir_ready fall at the first core edge after
    // the pin. The model resets through the synchronizer alone, so it is not
    // compared until it is in reset too. test_mode falls while the pin is
    // still low, after the synchronizer has taken it, and the release is
    // the functional one.
    @(negedge clk_core);
    stall_request = 5000;
    while (res_valid !== 1'b1) @(negedge clk_core);
    test_mode = 1'b1;
    core_reset_request = CORE_RESET_MIN;
    @(negedge clk_core);
    compare_hold = 6;
    @(negedge clk_core);
    check(res_valid === 1'b0, "res_valid did not fall at the first edge of a core reset in test mode");
    check(cir_ready === '0, $sformatf("cir_ready is %b at the first edge of a core reset in test mode", cir_ready));
    core_cycles(3);
    test_mode = 1'b0;
    wait_records(records_seen + 1);
  endtask

  // Fabric reset at each cycle of a write and a read, and during the snapshot
  task automatic run_fabric_resets();
    logic [31:0] value;
    logic error;
    default_paths = 2;
    start_streams();

    // The transfer's address phase lands from three cycles before the
    // reset takes hold to five cycles after it
    for (int delay = -3; delay < 6; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        fork
          begin
            if (delay > 0) fabric_cycles(delay);
            if (kind == 0) ahb_transfer(1'b1, ADDR_SCALE, 32'(random_range(1, 65535)), value, error);
            else if (kind == 1) ahb_transfer(1'b0, coef_address(1, 0), '0, value, error);
            else ahb_transfer(1'b1, ADDR_CTRL, 32'h1, value, error);
          end
          begin
            if (delay < 0) fabric_cycles(-delay);
            fabric_reset_request = FABRIC_RESET_MIN;
          end
        join
        fabric_cycles(FABRIC_RESET_MIN + 2);
        // First access right after the reset ends
        ahb_transfer(1'b0, ADDR_STATUS, '0, value, error);
        ahb_drain();
        ahb_write(coef_address(delay + 3, 1), 32'(random_range(0, 65535)));
        commit();
      end
    end
    wait_records(1);

    // During the snapshot: at each core cycle of the request's crossing and
    // the core's confirmation
    for (int delay = 0; delay < 24; delay++) begin
      while (!model.req) @(negedge clk_core);
      core_cycles(delay % 12);
      if (delay % 2 == 1) begin
        fork
          commit();
        join_none
      end
      if (verbose) $display("snapshot state %0d, request %0d cycles ago", model.snap_state, delay);
      fabric_reset_request = FABRIC_RESET_MIN + delay % 3;
      fabric_cycles(FABRIC_RESET_MIN + delay % 3 + 3);
      // A commit in the first cycle after release meets the retried snapshot
      commit();
      ahb_drain();
      if (delay % 3 == 0) begin
        write_random_calibration(delay % 8);
        commit();
      end
      while (model.req) @(negedge clk_core);
    end

    // Both resets together, then an access in the first cycle after each
    fork
      reset_core(CORE_RESET_MIN);
      reset_fabric(FABRIC_RESET_MIN);
    join
    ahb_read(ADDR_CONFIG, value);
    check(value == 32'(N), $sformatf("CONFIG reads %h", value));
    wait_records(records_seen + 2);
  endtask

  // Small coefficients on full-scale single taps put one coefficient's least
  // significant bit into the fit. Each chain in turn starts its stream first
  // and raises the snapshot request alone, while CTRL writes that carry no
  // commit stall on every snapshot and so show its timing.
  task automatic run_probe();
    int offset;
    int measurements;
    logic storm;
    measurements = 2 * (N - 1) + 2;
    offset = random_range(0, 1023);
    for (int ndp = 0; ndp < measurements; ndp++) begin
      profile_t profile;
      profile = empty_profile();
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int segment = 0; segment < 2; segment++) begin
          int re, im;
          re = random_range(16384, 32767);
          im = random_range(16384, 32767);
          add_path(profile, chain, segment, 300, random_range(0, 1) == 1 ? re : -re,
                   random_range(0, 1) == 1 ? im : -im);
        end
      end
      profiles[ndp] = profile;
    end
    storm = 1'b1;
    fork
      while (storm) begin
        ahb_write(ADDR_CTRL, 32'h0);
        fabric_cycles(random_range(0, 2));
      end
    join_none
    for (int round = 0; round < measurements; round++) begin
      int first;
      first = N - 1 - round % (N - 1);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        ahb_write(offset_address(chain), 32'(offset));
        for (int k = 0; k < N; k++) begin
          ahb_write(coef_address(chain, k), k > first ? 32'h0 : k == first ? 32'(random_range(10, 15)) :
                    k == first - 1 ? 32'(random_range(4, 9)) : 32'(random_range(16, 40)));
        end
      end
      commit();
      @(negedge clk_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) start_delay[chain] = (chain == round % 8) ? 0 : 60;
      if (round == 0) streams_on = 1'b1;
      wait_records(round + 1);
    end
    storm = 1'b0;
  endtask

  // The threshold scale is set so that the first path lies within one scale
  // step above the threshold, or at it, so that an error in any power moves
  // the first path. Each measurement runs alone after its commit.
  task automatic run_threshold();
    logic [63:0] data [CHAIN_COUNT][1024];
    logic [9:0] offset [CHAIN_COUNT];
    logic [15:0] coef [CHAIN_COUNT][N];
    longint powers [1024];
    int rounds;
    rounds = 8;
    ndp_limit = 0;
    start_streams();
    for (int round = 0; round < rounds; round++) begin
      profile_t profile;
      int first_tap, peak, target, low, high, middle;
      longint below;
      logic [15:0] scale;

      // Calibration of every chain, kept near unit gain
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        offset[chain] = 10'(random_range(0, 1023));
        for (int k = 0; k < N; k++) begin
          coef[chain][k] = (k == K0) ? 16'(random_range(12000, 20000)) : 16'(random_range(-5000, 5000));
        end
      end

      // Noise in the taps that the noise pass reads, a weak path and a peak
      profile = empty_profile();
      profile.noise = random_range(80, 300);
      profile.noise_from = 768;
      first_tap = random_range(100, 700);
      add_path(profile, -1, 0, first_tap, profile.noise * random_range(4, 9), random_range(-500, 500));
      add_path(profile, -1, 1, first_tap + random_range(0, 3), profile.noise * random_range(2, 6), 0);
      add_path(profile, -1, 0, first_tap + random_range(8, 40), 12000, random_range(-6000, 6000));
      profiles[round] = profile;
      generate_ndp(round);
      data = ndp_beats[round % 2];
      model.interpolate(data, offset, coef, powers);

      // Peak, then the strongest sample before it that stands above all
      // earlier ones in its window and that a scale can reach
      peak = 0;
      for (int n = 1; n < 1024; n++) if (powers[n] > powers[peak]) peak = n;
      target = peak;
      below = 0;
      for (int n = (peak > 48) ? peak - 48 : 0; n < peak; n++) begin
        if (powers[n] > below) begin
          if (model.threshold_of(powers, 16'hffff) >= powers[n]) target = n;
          below = powers[n];
        end
      end

      // Largest scale whose threshold stays below the target, or the
      // smallest that reaches it
      low = 1;
      high = 65535;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (model.threshold_of(powers, 16'(middle)) < powers[target]) low = middle;
        else high = middle - 1;
      end
      scale = 16'(low);
      if (random_range(0, 1) == 1 && low < 65535) scale = 16'(low + 1);
      if (verbose) begin
        $display("threshold round %0d: peak %0d target %0d power %0d threshold %0d scale %0d", round, peak, target,
                 powers[target], model.threshold_of(powers, scale), scale);
      end

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        ahb_write(offset_address(chain), 32'(offset[chain]));
        for (int k = 0; k < N; k++) ahb_write(coef_address(chain, k), 32'(coef[chain][k]));
      end
      ahb_write(ADDR_SCALE, 32'(scale));
      commit();
      @(negedge clk_core);
      ndp_limit = round + 1;
      wait_records(round + 1);
      wait_idle();
    end
  endtask

  // Random traffic of every kind
  task automatic run_random();
    logic [31:0] value;
    logic error;
    default_paths = random_range(1, 6);
    gap_percent = random_range(0, 30);
    long_gap_permille = random_range(0, 2);
    long_gap_cycles = 500;
    ready_mode = random_range(0, 2);
    ready_low_percent = random_range(0, 80);
    ahb_gap_max = 10;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      start_delay[chain] = random_range(0, 2) == 0 ? random_range(1, 150) : 0;
      write_random_calibration(chain);
    end
    ahb_write(ADDR_SCALE, 32'(random_range(64, 4096)));
    commit();
    start_streams();
    for (int round = 0; round < 40; round++) begin
      int pick;
      pick = random_range(0, 19);
      if (pick < 8) write_random_calibration(random_range(0, 7));
      else if (pick < 10) commit();
      else if (pick < 13) ahb_read(12'(4 * random_range(0, 1023)), value);
      else if (pick < 15) ahb_transfer(1'b1, 12'(random_range(0, 4095)), random_word(), value, error);
      else if (pick < 16) ahb_transfer(1'(random_word()), ADDR_SCALE, random_word(), value, error, 3'(random_range(0, 7)));
      else if (pick < 17) ahb_write(ADDR_STATUS, random_word());
      else ahb_read(ADDR_STATUS, value);
      fabric_cycles(random_range(0, 200));
    end
    wait_records(3);
  endtask

  // Register map: reset values, access rules and errors
  task automatic check_register_map();
    logic [31:0] value;
    logic error;
    ahb_read(ADDR_CONFIG, value);
    check(value == 32'(N), $sformatf("CONFIG reads %h", value));
    ahb_read(ADDR_SCALE, value);
    check(value == 32'h400, $sformatf("SCALE resets to %h", value));
    ahb_read(coef_address(7, K0), value);
    check(value == 32'h4000, $sformatf("COEF[7][K0] resets to %h", value));
    ahb_transfer(1'b1, ADDR_CONFIG, 32'h5, value, error);
    check(error, "a write of CONFIG was not refused");
    ahb_transfer(1'b0, 12'h102, '0, value, error);
    check(error, "an unaligned read was not refused");
    ahb_transfer(1'b0, coef_address(0, N), '0, value, error);
    check(error, "a read past the last coefficient was not refused");
    ahb_transfer(1'b0, ADDR_SCALE, '0, value, error, 3'b001);
    check(error, "a halfword read was not refused");
    ahb_write(ADDR_SCALE, 32'hffff_0400);
    ahb_read(ADDR_SCALE, value);
    check(value == 32'h400, $sformatf("SCALE reads %h after a write of ffff0400", value));
  endtask

  // ===========================================================================
  // SEQUENCE
  // ===========================================================================

  task automatic finish_bench();
    if (mismatches > 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
      $error("%s failed", test_name);
    end else begin
      $display("%s: %0d records, %0d predicted, %0d error responses, %0d snapshots discarded, %0d core cycles",
               test_name, records_seen, model.records_predicted, error_responses, model.snapshots_discarded,
               core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    int timeout_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h0000_0100_0000_01b3;
    repeat (4) void'(random_word());
    if (verbose) $display("seed %0d, fabric clock phase %0.5f ns", seed, fabric_phase_ns);
    mismatches = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    records_seen = 0;
    last_record_rise = 0;
    max_record_interval = 0;
    res_valid_seen = 1'b0;
    error_responses = 0;
    compare_hold = 0;

    streams_on = 1'b0;
    ndp_limit = 1 << 30;
    gap_percent = 0;
    long_gap_permille = 0;
    long_gap_cycles = 3000;
    ready_mode = 0;
    ready_low_percent = 0;
    core_reset_request = 0;
    stall_request = 0;
    core_reset_left = 0;
    stall_left = 0;
    next_ndp = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      chain_ndp[chain] = 0;
      chain_beat[chain] = 0;
      chain_gap[chain] = 0;
      start_delay[chain] = 0;
      chain_start_wait[chain] = 0;
    end
    ndp_in_slot[0] = -1;
    ndp_in_slot[1] = -1;
    default_profile = empty_profile();
    default_paths = 0;

    ahb_next_id = 0;
    ahb_done_id = -1;
    ahb_gap_max = 0;
    ahb_gap_left = 0;
    ahb_address_active = 1'b0;
    ahb_data_active = 1'b0;
    fabric_reset_request = 0;
    fabric_reset_left = 0;

    // Both resets at their minimum length from the start state
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    cir_valid = '0;
    cir_data = '0;
    res_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    fork
      begin
        @(negedge clk_core);
        core_reset_request = CORE_RESET_MIN;
      end
      begin
        @(negedge clk_fabric);
        fabric_reset_request = FABRIC_RESET_MIN;
      end
    join
    core_cycles(CORE_RESET_MIN + 4);
    fabric_cycles(4);

    timeout_us = 400;
    fork
      begin
        #(timeout_us * 1000.0);
        $display("BENCH FAIL %s: watchdog after %0d us, %0d records", test_name, timeout_us, records_seen);
        mismatches++;
        finish_bench();
      end
    join_none

    check_register_map();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "calibration": run_calibration();
      "detection": run_detection();
      "first_paths": run_first_paths();
      "core_resets": run_core_resets();
      "fabric_resets": run_fabric_resets();
      "random": run_random();
      "probe": run_probe();
      "threshold": run_threshold();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        mismatches++;
      end
    endcase
    core_cycles(20);
    check(model.records_predicted == records_seen,
          $sformatf("%0d records seen, model predicted %0d", records_seen, model.records_predicted));
    finish_bench();
  end

endmodule
