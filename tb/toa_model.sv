// Cycle-timed reference model of the time-of-arrival combiner, driven by its input ports.
module toa_model (
  input  logic             clk_core,
  input  logic             clk_fabric,
  input  logic             rst_core_n,
  input  logic             rst_fabric_n,
  input  logic [7:0]       cir_valid,
  input  logic [7:0][63:0] cir_data,
  input  logic             res_ready,
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [7:0]       cir_ready,
  output logic             res_valid,
  output logic [47:0]      res_data,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             read_phase,        // this fabric cycle is the data phase of a read
  output logic             core_known,        // core outputs follow from a reset
  output logic             fabric_known       // fabric outputs follow from a reset
);

  import toa_pkg::*;

  localparam int N = INTERP_TAPS;
  localparam int K0 = (N - 1) / 2;
  localparam int CHAIN_COUNT = 8;
  localparam int TAP_COUNT = 1024;
  localparam int BEAT_COUNT = 1024;
  localparam int HISTORY = 48;

  // Sequencer timeline, in core edges after the start edge S
  localparam int READ_START = 8 * (N + 1) + 1;                  // R0
  localparam int DETECT_EARLIEST = READ_START + N + 263;         // earliest D0
  localparam int RELEASE_AFTER_D0 = N + 1023;
  localparam int RESULT_AFTER_D0 = N + 1051;                     // L + 12

  // Phases seen by the testbench
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CALIBRATION = 1;
  localparam int PHASE_NOISE = 2;
  localparam int PHASE_WAIT = 3;
  localparam int PHASE_DETECTION = 4;
  localparam int PHASE_FIT = 5;

  // Snapshot, core side
  localparam int SNAPSHOT_IDLE = 0;
  localparam int SNAPSHOT_REQUEST = 1;
  localparam int SNAPSHOT_CONFIRM = 2;
  localparam int SNAPSHOT_RELEASE = 3;

  // Fabric data phase
  localparam int DATA_NONE = 0;
  localparam int DATA_READ = 1;
  localparam int DATA_WRITE = 2;
  localparam int DATA_CTRL = 3;
  localparam int DATA_ERROR_FIRST = 4;
  localparam int DATA_ERROR_SECOND = 5;
  localparam int DATA_RESET_EXIT = 6;

  // ===========================================================================
  // CORE DOMAIN STATE
  // ===========================================================================

  logic core_sync1_n;
  logic core_sync2_n;
  logic core_reset_n_q;
  longint core_cycle;

  // Partitions
  logic [7:0] ready;
  logic [7:0] filled;
  logic [7:0] last_written;
  logic [7:0] full;
  logic [7:0] start_beat;
  logic [7:0] release_q;
  int beat_count [CHAIN_COUNT];
  logic [63:0] beats [CHAIN_COUNT][BEAT_COUNT];

  // Top registers of partition status
  logic [7:0] top_full;
  logic [7:0] top_start;
  logic top_release;

  // Snapshot, core side
  logic ack_sync1;
  logic ack_sync2;
  logic armed;
  logic req;
  logic [15:0] req_seq;
  logic snap_valid;
  int snap_state;
  int confirm_count;
  logic [9:0] shadow_offset [CHAIN_COUNT];
  logic [15:0] shadow_coef [CHAIN_COUNT][N];
  logic [15:0] shadow_scale;

  // Sequencer, fit and result
  logic busy;
  longint start_edge;
  longint detect_edge;                   // D0, or -1 while not yet reached
  logic [15:0] seq_next;
  logic [47:0] pending_record;
  logic res_valid_q;
  logic [47:0] res_data_q;

  // Observed by the testbench
  int phase;
  int records_predicted;
  int snapshots_discarded;
  longint last_start_edge;
  logic [15:0] last_start_seq;
  logic [9:0] used_offset [CHAIN_COUNT];
  logic [15:0] used_coef [CHAIN_COUNT][N];
  logic [15:0] used_scale;
  longint used_threshold;

  // ===========================================================================
  // FABRIC DOMAIN STATE
  // ===========================================================================

  logic fabric_sync1_n;
  logic fabric_sync2_n;
  logic req_sync1;
  logic req_sync2;
  logic ack;

  logic [15:0] stage_scale;
  logic [9:0] stage_offset [CHAIN_COUNT];
  logic [15:0] stage_coef [CHAIN_COUNT][N];
  logic [15:0] commit_scale;
  logic [9:0] commit_offset [CHAIN_COUNT];
  logic [15:0] commit_coef [CHAIN_COUNT][N];
  logic [15:0] commit_seq;
  logic commit_pending;

  int data_state;
  logic [11:0] data_addr;
  logic hreadyout_q;
  longint fabric_cycle;
  int commits_done;

  // Synchronizers start released, so that a reset acts from the edges that
  // the specification counts even when the design starts in a random state
  initial begin
    core_sync1_n = 1'b1;
    core_sync2_n = 1'b1;
    core_reset_n_q = 1'b1;
    fabric_sync1_n = 1'b1;
    fabric_sync2_n = 1'b1;
    core_known = 1'b0;
    fabric_known = 1'b0;
    core_cycle = 0;
    fabric_cycle = 0;
    records_predicted = 0;
    snapshots_discarded = 0;
    commits_done = 0;
    phase = PHASE_IDLE;
    last_start_edge = -1;
    busy = 1'b0;
  end

  // ===========================================================================
  // ARITHMETIC
  // ===========================================================================

  longint power [TAP_COUNT];

  function automatic longint saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint tap_part(logic [63:0] beat, int tap, int part);
    logic [31:0] word;
    word = (tap % 2 == 1) ? beat[63:32] : beat[31:0];
    if (part == 0) return longint'($signed(word[15:0]));
    return longint'($signed(word[31:16]));
  endfunction

  // Combined power p[n] of every sample from the stored beats and a calibration
  function automatic void interpolate(ref logic [63:0] data [CHAIN_COUNT][BEAT_COUNT],
                                      ref logic [9:0] offset [CHAIN_COUNT],
                                      ref logic [15:0] coef [CHAIN_COUNT][N],
                                      ref longint result [TAP_COUNT]);
    for (int n = 0; n < TAP_COUNT; n++) result[n] = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int segment = 0; segment < 2; segment++) begin
        for (int n = 0; n < TAP_COUNT; n++) begin
          longint acc_i, acc_q, y_i, y_q;
          acc_i = 0;
          acc_q = 0;
          for (int k = 0; k < N; k++) begin
            int tap;
            longint weight;
            logic [63:0] beat;
            tap = (n + int'(offset[chain]) + k - K0 + 2 * TAP_COUNT) % TAP_COUNT;
            beat = data[chain][segment * 512 + tap / 2];
            weight = longint'($signed(coef[chain][k]));
            acc_i += weight * tap_part(beat, tap, 0);
            acc_q += weight * tap_part(beat, tap, 1);
          end
          y_i = saturate16((acc_i + 8192) >>> 14);
          y_q = saturate16((acc_q + 8192) >>> 14);
          result[n] += y_i * y_i + y_q * y_q;
        end
      end
    end
  endfunction

  // Threshold from the powers of the noise pass
  function automatic longint threshold_of(ref longint powers [TAP_COUNT], input logic [15:0] scale);
    longint noise_sum;
    noise_sum = 0;
    for (int n = 768; n < TAP_COUNT; n++) noise_sum += powers[n];
    return ((noise_sum >> 8) * longint'(scale)) >> 8;
  endfunction

  function automatic logic [47:0] compute_record(logic [15:0] number);
    longint threshold;
    longint peak_power;
    int peak;
    int first;
    longint a, b, c, d, e, magnitude_d, magnitude_e, offset;
    logic [17:0] arrival;
    logic detected, none_above, clamped, at_edge;

    interpolate(beats, shadow_offset, shadow_coef, power);

    threshold = threshold_of(power, shadow_scale);
    used_threshold = threshold;

    // Peak, earliest of equal maxima
    peak = 0;
    peak_power = power[0];
    for (int n = 1; n < TAP_COUNT; n++) begin
      if (power[n] > peak_power) begin
        peak = n;
        peak_power = power[n];
      end
    end

    // First path, the earliest flag within 48 samples before the peak
    first = -1;
    for (int m = (peak > HISTORY) ? peak - HISTORY : 0; m <= peak; m++) begin
      if (first < 0 && power[m] > threshold) first = m;
    end

    // Fit
    detected = 1'b0;
    none_above = 1'b0;
    clamped = 1'b0;
    at_edge = 1'b0;
    arrival = '0;
    if (first < 0) begin
      none_above = 1'b1;
    end else if (first == 0 || first == TAP_COUNT - 1) begin
      detected = 1'b1;
      at_edge = 1'b1;
      arrival = 18'(256 * first);
    end else begin
      detected = 1'b1;
      a = power[first - 1];
      b = power[first];
      c = power[first + 1];
      d = a - 2 * b + c;
      e = a - c;
      magnitude_d = (d < 0) ? -d : d;
      magnitude_e = (e < 0) ? -e : e;
      if (d >= 0) begin
        clamped = 1'b1;
        if (c > a) arrival = 18'(256 * first + 128);
        else if (a > c) arrival = 18'(256 * first - 128);
        else arrival = 18'(256 * first);
      end else if (magnitude_e > magnitude_d) begin
        clamped = 1'b1;
        arrival = (e > 0) ? 18'(256 * first - 128) : 18'(256 * first + 128);
      end else begin
        offset = (128 * magnitude_e) / magnitude_d;
        if (e > 0) arrival = 18'(256 * longint'(first) - offset);
        else arrival = 18'(256 * longint'(first) + offset);
      end
    end

    return {number, at_edge, clamped, none_above, detected, 10'(peak), arrival};
  endfunction

  // ===========================================================================
  // CORE EDGE
  // ===========================================================================

  always @(posedge clk_core) begin
    logic ready_reset;
    logic reset_now;
    logic start_now;
    logic [7:0] full_pre;
    logic [7:0] start_beat_pre;
    logic [7:0] top_full_pre;
    logic [7:0] top_start_pre;
    logic top_release_pre;
    logic ack_pre;
    logic res_valid_pre;
    logic snap_valid_pre;

    ready_reset = !core_sync2_n || !core_reset_n_q;
    reset_now = !core_reset_n_q;
    core_reset_n_q = core_sync2_n;
    core_sync2_n = core_sync1_n;
    core_sync1_n = rst_core_n;
    core_cycle++;

    full_pre = full;
    start_beat_pre = start_beat;
    top_full_pre = top_full;
    top_start_pre = top_start;
    top_release_pre = top_release;
    ack_pre = ack_sync2;
    res_valid_pre = res_valid_q;
    snap_valid_pre = snap_valid;
    ack_sync2 = ack_sync1;
    ack_sync1 = ack;

    if (reset_now) begin
      ready = '0;
      filled = '0;
      last_written = '0;
      full = '0;
      start_beat = '0;
      release_q = '0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) beat_count[chain] = 0;
      top_full = '0;
      top_start = '0;
      top_release = 1'b0;
      ack_sync1 = 1'b0;
      ack_sync2 = 1'b0;
      armed = 1'b1;
      req = 1'b0;
      req_seq = '0;
      snap_valid = 1'b0;
      snap_state = SNAPSHOT_IDLE;
      confirm_count = 0;
      busy = 1'b0;
      start_edge = -1;
      detect_edge = -1;
      seq_next = '0;
      res_valid_q = 1'b0;
      res_data_q = '0;
      phase = PHASE_IDLE;
      core_known <= 1'b1;
    end else begin

      // PARTITIONS
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic accept;
        logic filled_next;
        accept = cir_valid[chain] && ready[chain];
        filled_next = filled[chain];
        full[chain] = last_written[chain] ? 1'b1 : (release_q[chain] ? 1'b0 : full[chain]);
        start_beat[chain] = accept && beat_count[chain] == 0;
        last_written[chain] = accept && beat_count[chain] == BEAT_COUNT - 1;
        if (accept) begin
          beats[chain][beat_count[chain]] = cir_data[chain];
          if (beat_count[chain] == BEAT_COUNT - 1) filled_next = 1'b1;
          beat_count[chain] = (beat_count[chain] + 1) % BEAT_COUNT;
        end
        if (release_q[chain]) filled_next = 1'b0;
        filled[chain] = filled_next;
        ready[chain] = !filled_next;
        release_q[chain] = top_release_pre;
      end

      // SNAPSHOT
      case (snap_state)
        SNAPSHOT_IDLE: begin
          if (armed && |top_start_pre) begin
            req = 1'b1;
            req_seq = seq_next;
            armed = 1'b0;
            snap_state = SNAPSHOT_REQUEST;
          end
        end
        SNAPSHOT_REQUEST: begin
          if (ack_pre) begin
            shadow_scale = commit_scale;
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
              shadow_offset[chain] = commit_offset[chain];
              for (int k = 0; k < N; k++) shadow_coef[chain][k] = commit_coef[chain][k];
            end
            confirm_count = 0;
            snap_state = SNAPSHOT_CONFIRM;
          end
        end
        SNAPSHOT_CONFIRM: begin
          confirm_count++;
          if (confirm_count == 3) begin
            if (ack_pre) begin
              snap_valid = 1'b1;
              req = 1'b0;
              snap_state = SNAPSHOT_RELEASE;
            end else begin
              snap_state = SNAPSHOT_REQUEST;
              snapshots_discarded++;
            end
          end
        end
        default: begin
          if (!ack_pre) snap_state = SNAPSHOT_IDLE;
        end
      endcase

      // SEQUENCER
      top_release = 1'b0;
      start_now = !busy && &top_full_pre && snap_valid_pre;
      if (start_now) begin
        busy = 1'b1;
        start_edge = core_cycle;
        detect_edge = -1;
        snap_valid = 1'b0;
        armed = 1'b1;
        pending_record = compute_record(seq_next);
        last_start_edge = core_cycle;
        last_start_seq = seq_next;
        used_scale = shadow_scale;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          used_offset[chain] = shadow_offset[chain];
          for (int k = 0; k < N; k++) used_coef[chain][k] = shadow_coef[chain][k];
        end
        seq_next = seq_next + 16'd1;
      end else if (busy) begin
        if (detect_edge < 0 && core_cycle >= start_edge + DETECT_EARLIEST && !res_valid_pre) begin
          detect_edge = core_cycle;
        end
        if (detect_edge >= 0 && core_cycle == detect_edge + RELEASE_AFTER_D0) top_release = 1'b1;
        if (detect_edge >= 0 && core_cycle == detect_edge + RESULT_AFTER_D0) begin
          busy = 1'b0;
          res_valid_q = 1'b1;
          res_data_q = pending_record;
          records_predicted++;
        end
      end
      if (!busy) phase = PHASE_IDLE;
      else if (core_cycle < start_edge + READ_START) phase = PHASE_CALIBRATION;
      else if (detect_edge < 0 && core_cycle < start_edge + DETECT_EARLIEST) phase = PHASE_NOISE;
      else if (detect_edge < 0) phase = PHASE_WAIT;
      else if (core_cycle < detect_edge + N + 1039) phase = PHASE_DETECTION;
      else phase = PHASE_FIT;

      // RESULT HANDSHAKE
      if (res_valid_pre && res_ready) res_valid_q = 1'b0;

      // TOP STATUS REGISTERS
      top_full = full_pre;
      top_start = start_beat_pre;
    end

    if (ready_reset) ready = '0;
    cir_ready <= ready;
    res_valid <= res_valid_q;
    res_data <= res_data_q;
  end

  // ===========================================================================
  // FABRIC EDGE
  // ===========================================================================

  function automatic int access_kind(logic [11:0] addr, logic write, logic [2:0] size);
    if (size != 3'b010 || addr[1:0] != 2'b00) return DATA_ERROR_FIRST;
    if (addr == 12'h000) return write ? DATA_CTRL : DATA_READ;
    if (addr == 12'h004 || addr == 12'h008) return write ? DATA_ERROR_FIRST : DATA_READ;
    if (addr == 12'h00C) return write ? DATA_WRITE : DATA_READ;
    if (addr[11:8] == 4'h1 && int'(addr[4:2]) <= N) return write ? DATA_WRITE : DATA_READ;
    return DATA_ERROR_FIRST;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] addr);
    int chain;
    int word;
    chain = int'(addr[7:5]);
    word = int'(addr[4:2]);
    if (addr == 12'h004) return {15'b0, commit_pending, commit_seq};
    if (addr == 12'h008) return 32'(N);
    if (addr == 12'h00C) return {16'b0, stage_scale};
    if (addr[11:8] == 4'h1 && word == 0) return {22'b0, stage_offset[chain]};
    if (addr[11:8] == 4'h1 && word <= N) return {16'b0, stage_coef[chain][word - 1]};
    return '0;
  endfunction

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    int chain;
    int word;
    chain = int'(addr[7:5]);
    word = int'(addr[4:2]);
    if (addr == 12'h00C) stage_scale = data[15:0];
    else if (word == 0) stage_offset[chain] = data[9:0];
    else stage_coef[chain][word - 1] = data[15:0];
  endtask

  always @(posedge clk_fabric) begin
    logic reset_now;
    logic ack_rise;
    logic completing;
    logic commit_now;
    logic [31:0] read_value;
    int next_state;
    logic next_hreadyout;
    logic next_hresp;
    logic next_read_phase;

    reset_now = !fabric_sync2_n;
    fabric_sync2_n = fabric_sync1_n;
    fabric_sync1_n = rst_fabric_n;
    fabric_cycle++;
    next_read_phase = 1'b0;
    read_value = '0;

    if (reset_now) begin
      req_sync1 = 1'b0;
      req_sync2 = 1'b0;
      ack = 1'b0;
      stage_scale = 16'h0400;
      commit_scale = 16'h0400;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        stage_offset[chain] = '0;
        commit_offset[chain] = '0;
        for (int k = 0; k < N; k++) begin
          stage_coef[chain][k] = (k == K0) ? 16'h4000 : 16'h0000;
          commit_coef[chain][k] = (k == K0) ? 16'h4000 : 16'h0000;
        end
      end
      commit_seq = '0;
      commit_pending = 1'b0;
      data_state = DATA_RESET_EXIT;
      data_addr = '0;
      next_hreadyout = 1'b0;
      next_hresp = 1'b0;
      fabric_known <= 1'b1;
    end else begin
      ack_rise = req_sync2 && !ack;
      ack = req_sync2;
      req_sync2 = req_sync1;
      req_sync1 = req;

      // DATA PHASE COMPLETION
      completing = hreadyout_q && (data_state == DATA_READ || data_state == DATA_WRITE ||
                                   data_state == DATA_CTRL || data_state == DATA_ERROR_SECOND);
      commit_now = 1'b0;
      if (completing && data_state == DATA_WRITE) write_register(data_addr, ahb_hwdata);
      if (completing && data_state == DATA_CTRL && ahb_hwdata[0]) begin
        commit_now = 1'b1;
        commits_done++;
        commit_scale = stage_scale;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          commit_offset[chain] = stage_offset[chain];
          for (int k = 0; k < N; k++) commit_coef[chain][k] = stage_coef[chain][k];
        end
      end

      // STATUS
      if (ack_rise && (commit_pending || commit_now)) begin
        commit_seq = req_seq;
        commit_pending = 1'b0;
      end else if (commit_now) begin
        commit_pending = 1'b1;
      end

      // RESPONSE AND NEXT ADDRESS PHASE
      next_state = DATA_NONE;
      next_hreadyout = 1'b1;
      next_hresp = 1'b0;
      if (data_state == DATA_RESET_EXIT) begin
        next_state = DATA_ERROR_FIRST;
        next_hreadyout = 1'b0;
        next_hresp = 1'b1;
      end else if (data_state == DATA_ERROR_FIRST) begin
        next_state = DATA_ERROR_SECOND;
        next_hreadyout = 1'b1;
        next_hresp = 1'b1;
      end else if (data_state == DATA_CTRL && !hreadyout_q) begin
        next_state = DATA_CTRL;
        next_hreadyout = !(req_sync2 || ack);
      end else if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        next_state = access_kind(ahb_haddr, ahb_hwrite, ahb_hsize);
        data_addr = ahb_haddr;
        case (next_state)
          DATA_ERROR_FIRST: begin
            next_hreadyout = 1'b0;
            next_hresp = 1'b1;
          end
          DATA_CTRL: begin
            next_hreadyout = !(req_sync2 || ack);
          end
          DATA_READ: begin
            next_read_phase = 1'b1;
            read_value = register_value(ahb_haddr);
          end
          default: ;
        endcase
      end
      data_state = next_state;
    end

    // The synchronized reset lowers hreadyout one edge before the registers reset.
    if (!fabric_sync2_n) next_hreadyout = 1'b0;

    hreadyout_q = next_hreadyout;
    ahb_hreadyout <= next_hreadyout;
    ahb_hresp <= next_hresp;
    read_phase <= next_read_phase;
    if (next_read_phase) ahb_hrdata <= read_value;
  end

endmodule
