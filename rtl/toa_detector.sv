// Single-cycle detection step: threshold flag, peak and first-path candidate.
module toa_detector
  import toa_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic [COMBINED_POWER_BITS-1:0] power,
  input  logic                           power_detect,    // power is a detection sample
  input  logic                           next_detect,     // the next power is one
  input  logic [THRESHOLD_BITS-1:0]      threshold,
  output logic                           fit_start,       // the last sample has been stepped
  output logic                           candidate_found,
  output logic [AGE_BITS-1:0]            candidate_age,   // candidate is this many samples before the peak
  output logic [TAP_BITS-1:0]            peak_index,
  output logic [COMBINED_POWER_BITS-1:0] power_before,    // p[f-1]
  output logic [COMBINED_POWER_BITS-1:0] power_at,        // p[f]
  output logic [COMBINED_POWER_BITS-1:0] power_after      // p[f+1]
);

  logic                           history_enable;
  logic                           history_clk;
  logic                           clear;
  logic                           first;            // no peak yet in this pass
  logic [TAP_BITS-1:0]            sample_index;
  logic [COMBINED_POWER_BITS-1:0] peak_power;
  logic                           after_pending;    // p[f+1] is the next sample
  logic [HISTORY:1]               flag_history;     // bit j is the flag of sample n - j
  logic [COMBINED_POWER_BITS-1:0] power_history [HISTORY+1:1];
  logic                           flag;
  logic                           new_peak;
  logic                           history_flagged;
  logic [HISTORY:1]               oldest;           // one-hot, oldest flagged entry
  logic [AGE_BITS-1:0]            oldest_age;
  logic [COMBINED_POWER_BITS-1:0] history_before;
  logic [COMBINED_POWER_BITS-1:0] history_at;
  logic [COMBINED_POWER_BITS-1:0] history_after;

  // CLOCK GATE
  // Open for the clear ahead of sample 0, for every sample and in reset.
  assign history_enable = power_detect || next_detect || !reset_n;

  toa_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_enable),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  // COMPARE
  assign clear = next_detect && !power_detect;
  assign flag = THRESHOLD_BITS'(power) > threshold;
  assign new_peak = first || power > peak_power;

  // SEARCH
  // The priority search reads only registered flags, so it runs beside the
  // threshold compare. The current sample is the candidate only when no
  // history entry is flagged.
  always_comb begin
    for (int j = 1; j <= HISTORY; j++) begin
      oldest[j] = flag_history[j] && !(|(flag_history >> j));
    end
  end

  assign history_flagged = |flag_history;

  always_comb begin
    oldest_age = '0;
    history_before = '0;
    history_at = '0;
    history_after = '0;
    for (int j = 1; j <= HISTORY; j++) begin
      oldest_age = oldest_age | ({AGE_BITS{oldest[j]}} & AGE_BITS'(j));
      history_before = history_before | ({COMBINED_POWER_BITS{oldest[j]}} & power_history[j + 1]);
      history_at = history_at | ({COMBINED_POWER_BITS{oldest[j]}} & power_history[j]);
      if (j == 1) begin
        history_after = history_after | ({COMBINED_POWER_BITS{oldest[j]}} & power);
      end else begin
        history_after = history_after | ({COMBINED_POWER_BITS{oldest[j]}} & power_history[j - 1]);
      end
    end
  end

  // HISTORY
  always_ff @(posedge history_clk) begin
    power_history[1] <= power;
    for (int j = 2; j <= HISTORY + 1; j++) begin
      power_history[j] <= power_history[j - 1];
    end
  end

  always_ff @(posedge history_clk) begin
    if (!reset_n) begin
      flag_history <= '0;
      sample_index <= '0;
      first <= 1'b1;
    end else if (power_detect) begin
      flag_history <= {flag_history[HISTORY-1:1], flag};
      sample_index <= sample_index + TAP_BITS'(1);
      first <= 1'b0;
    end else if (clear) begin
      flag_history <= '0;
      sample_index <= '0;
      first <= 1'b1;
    end
  end

  // PEAK AND CANDIDATE
  always_ff @(posedge history_clk) begin
    if (power_detect && new_peak) begin
      peak_power <= power;
      peak_index <= sample_index;
      candidate_age <= history_flagged ? oldest_age : '0;
      power_before <= history_flagged ? history_before : power_history[1];
      power_at <= history_flagged ? history_at : power;
      power_after <= history_after;
    end else if (power_detect && after_pending) begin
      power_after <= power;
    end
  end

  always_ff @(posedge history_clk) begin
    if (!reset_n) begin
      candidate_found <= 1'b0;
      after_pending <= 1'b0;
    end else if (power_detect && new_peak) begin
      candidate_found <= history_flagged || flag;
      after_pending <= !history_flagged && flag;
    end else if (power_detect) begin
      after_pending <= 1'b0;
    end
  end

  // FIT START
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fit_start <= 1'b0;
    end else begin
      fit_start <= power_detect && !next_detect;
    end
  end

endmodule
