// Checks one chain partition's power samples and its idle hold at the partition's ports.
module toa_chain_monitor
  import toa_pkg::*;
#(
  parameter int CHAIN = 0
)
(
  input logic        clk,
  input logic        reset_n,
  input logic        cir_valid,
  input logic [63:0] cir_data,
  input logic        cir_ready,
  input logic        buf_start,
  input logic        buf_full,
  input logic        buf_release,
  input logic        cal_we,
  input logic [2:0]  cal_addr,
  input logic [15:0] cal_data,
  input logic        cmd_valid,
  input logic [9:0]  cmd_tap,
  input logic [32:0] pwr_data,
  output int         errors,
  output int         samples_checked
);

  localparam int N = INTERP_TAPS;
  localparam int K0 = (N - 1) / 2;
  localparam int LOAD_EDGE = 11;                // pwr_data loaded at this edge after the command is sampled
  localparam int HISTORY = LOAD_EDGE + 1;
  localparam int HOLD_EDGES = LOAD_EDGE;        // edges after the last command or reset that may still load

  logic [63:0] image [1024];                     // beats as the buffers hold them
  int          beat;
  logic [9:0]  offset;
  logic [15:0] coefficient [N];
  logic        command_seen [HISTORY];
  logic [9:0]  command_tap [HISTORY];
  logic        sample_due [HISTORY];
  longint      sample_power [HISTORY];
  int          quiet_edges;
  logic [32:0] last_power;
  logic        start_expected;
  logic        full_expected;
  logic        filled;                          // beat 1023 taken and no release since
  logic        last_taken;
  logic        release_sampled;
  int          reset_edges;                     // edges since the reset port was last sampled low
  logic        reset_seen;
  int          reset_quiet_edges;               // edges since reset ended with no read, -1 after a read

  function automatic longint saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint part_of(int tap, int segment, int part);
    logic [63:0] data;
    logic [31:0] word;
    data = image[segment * 512 + tap / 2];
    word = (tap % 2 == 1) ? data[63:32] : data[31:0];
    if (part == 0) return longint'($signed(word[15:0]));
    return longint'($signed(word[31:16]));
  endfunction

  // Power of both segments for sample n under the chain's present calibration
  function automatic longint power_of(int n);
    longint total;
    total = 0;
    for (int segment = 0; segment < 2; segment++) begin
      longint acc_i, acc_q, y_i, y_q;
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < N; k++) begin
        int tap;
        longint weight;
        tap = (n + int'(offset) + k - K0 + 2048) % 1024;
        weight = longint'($signed(coefficient[k]));
        acc_i += weight * part_of(tap, segment, 0);
        acc_q += weight * part_of(tap, segment, 1);
      end
      y_i = saturate16((acc_i + 8192) >>> 14);
      y_q = saturate16((acc_q + 8192) >>> 14);
      total += y_i * y_i + y_q * y_q;
    end
    return total;
  endfunction

  // A full window: the newest command and the N - 1 before it read consecutive taps
  function automatic logic window_full();
    for (int k = 0; k < N; k++) begin
      if (!command_seen[k]) return 1'b0;
      if (command_tap[k] != command_tap[0] - 10'(k)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    beat = 0;
    offset = '0;
    for (int k = 0; k < N; k++) coefficient[k] = '0;
    for (int h = 0; h < HISTORY; h++) begin
      command_seen[h] = 1'b0;
      sample_due[h] = 1'b0;
    end
    quiet_edges = 0;
    last_power = '0;
    start_expected = 1'b0;
    full_expected = 1'b0;
    filled = 1'b0;
    reset_edges = 0;
    reset_seen = 1'b0;
    reset_quiet_edges = -1;
    samples_checked = 0;
    errors = 0;
  end

  // PORT HISTORY
  always @(posedge clk) begin
    for (int h = HISTORY - 1; h > 0; h--) begin
      command_seen[h] = command_seen[h - 1];
      command_tap[h] = command_tap[h - 1];
      sample_due[h] = sample_due[h - 1];
      sample_power[h] = sample_power[h - 1];
    end
    command_seen[0] = reset_n && cmd_valid;
    command_tap[0] = cmd_tap;

    // The expected power is taken when the read is commanded, since the next
    // measurement's beats may overwrite the buffers before its sample is loaded.
    sample_due[0] = window_full();
    if (sample_due[0]) sample_power[0] = power_of(int'(cmd_tap) - (N - 1) + K0);

    // Buffer status due after this edge. buf_full follows the edge that takes
    // beat 1023 and clears one edge after the release is sampled.
    start_expected = cir_valid && cir_ready && beat == 0;
    full_expected = last_taken || (full_expected && !release_sampled);
    release_sampled = buf_release;
    last_taken = reset_n && cir_valid && cir_ready && beat == 1023;
    if (buf_release) filled = 1'b0;
    if (reset_n && cir_valid && cir_ready && filled) report("a beat was taken with full buffers");
    if (last_taken) filled = 1'b1;
    if (!reset_n) begin
      reset_seen = 1'b1;
      filled = 1'b0;
      full_expected = 1'b0;
      reset_edges = 0;
    end else if (reset_edges < 2) begin
      reset_edges++;
    end

    if (!reset_n) begin
      for (int h = 0; h < HISTORY; h++) sample_due[h] = 1'b0;
      beat = 0;
    end else if (cir_valid && cir_ready) begin
      image[beat] = cir_data;
      beat = (beat + 1) % 1024;
    end

    if (reset_n && cal_we) begin
      if (cal_addr == 3'd0) offset = cal_data[9:0];
      else if (int'(cal_addr) <= N) coefficient[int'(cal_addr) - 1] = cal_data;
    end

    // The datapath gate closes as reset ends, so pwr_data may load at the edge
    // that first samples the reset port high and at no later edge before a read.
    if (!reset_n) reset_quiet_edges = 0;
    else if (cmd_valid) reset_quiet_edges = -1;
    else if (reset_quiet_edges >= 0 && reset_quiet_edges < 2) reset_quiet_edges++;

    if (!reset_n || cmd_valid) quiet_edges = 0;
    else if (quiet_edges < HOLD_EDGES + 1) quiet_edges++;
  end

  // SAMPLES AND HOLD
  // pwr_data is read half a cycle after each edge, once the edge's loads have settled.
  always @(negedge clk) begin
    if (sample_due[LOAD_EDGE]) begin
      samples_checked++;
      if (longint'(pwr_data) != sample_power[LOAD_EDGE]) begin
        report($sformatf("pwr_data %0d, expected %0d for tap %0d", pwr_data, sample_power[LOAD_EDGE],
                         command_tap[LOAD_EDGE]));
      end
    end
    if (reset_seen && buf_start != start_expected) begin
      report($sformatf("buf_start is %b, expected %b", buf_start, start_expected));
    end
    if (reset_edges >= 2 && buf_full != full_expected) begin
      report($sformatf("buf_full is %b, expected %b", buf_full, full_expected));
    end
    if (filled && cir_ready) report("cir_ready high after beat 1023 was taken");
    if (reset_quiet_edges >= 2 && pwr_data != last_power) begin
      report($sformatf("pwr_data moved from %0d to %0d after reset with no read", last_power, pwr_data));
    end
    if (quiet_edges > HOLD_EDGES && pwr_data != last_power) begin
      report($sformatf("pwr_data moved from %0d to %0d %0d edges after the last command", last_power, pwr_data,
                       quiet_edges));
    end
    last_power = pwr_data;
  end

  task automatic report(string what);
    errors++;
    if (errors <= 5) $display("BENCH FAIL chain %0d: %s (%0t)", CHAIN, what, $realtime);
  endtask

endmodule
