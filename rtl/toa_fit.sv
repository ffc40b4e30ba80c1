// Three-point fit of the first-path candidate with a restoring divider.
module toa_fit
  import toa_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           start,
  input  logic                           candidate_found,
  input  logic [AGE_BITS-1:0]            candidate_age,
  input  logic [TAP_BITS-1:0]            peak_index,
  input  logic [COMBINED_POWER_BITS-1:0] power_before,
  input  logic [COMBINED_POWER_BITS-1:0] power_at,
  input  logic [COMBINED_POWER_BITS-1:0] power_after,
  output logic                           done,           // result fields are ready
  output logic [TAP_BITS-1:0]            tap,            // f, or 0 without a candidate
  output logic [OFFSET_BITS-1:0]         offset,         // signed, 1/256 tap
  output logic                           detected,
  output logic                           clamped,
  output logic                           edge_tap
);

  localparam int CURVE_BITS = COMBINED_POWER_BITS + 2;     // D and E, signed
  localparam int QUOTIENT_BITS = 8;
  localparam int STEP_ABSOLUTE = 1;
  localparam int STEP_DIVIDE_FIRST = 2;
  localparam int STEP_DIVIDE_LAST = STEP_DIVIDE_FIRST + QUOTIENT_BITS - 1;
  localparam int STEP_OFFSET = STEP_DIVIDE_LAST + 1;

  logic [STEP_OFFSET:1]              step;        // one-hot, one step per edge
  logic                              dividing;
  logic signed [CURVE_BITS-1:0]      curvature;   // D = a - 2b + c
  logic signed [CURVE_BITS-1:0]      curvature_negated;
  logic signed [CURVE_BITS-1:0]      slope;       // E = a - c
  logic signed [CURVE_BITS-1:0]      slope_negated;
  logic [CURVE_BITS-2:0]             divisor;     // abs(D)
  logic [CURVE_BITS-1:0]             remainder;   // twice the remainder, starts as abs(E)
  logic [CURVE_BITS+1:0]             difference;  // sign bit is the borrow
  logic [QUOTIENT_BITS-1:0]          quotient;
  logic                              concave;     // D < 0
  logic                              slope_negative;
  logic                              slope_zero;
  logic                              over;        // abs(E) > abs(D)
  logic [QUOTIENT_BITS:0]            magnitude;
  logic [CURVE_BITS:0]               shifted;

  // STEPS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      step <= {step[STEP_OFFSET-1:1], start};
      done <= step[STEP_OFFSET];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dividing <= 1'b0;
    end else begin
      dividing <= step[STEP_ABSOLUTE] || (dividing && !step[STEP_DIVIDE_LAST]);
    end
  end

  // CURVE
  // Both signs are formed here, so the next step only selects.
  always_ff @(posedge clk) begin
    if (start) begin
      curvature <= CURVE_BITS'(power_before) + CURVE_BITS'(power_after) - (CURVE_BITS'(power_at) << 1);
      curvature_negated <= (CURVE_BITS'(power_at) << 1) - CURVE_BITS'(power_before) - CURVE_BITS'(power_after);
      slope <= CURVE_BITS'(power_before) - CURVE_BITS'(power_after);
      slope_negated <= CURVE_BITS'(power_after) - CURVE_BITS'(power_before);
      tap <= candidate_found ? peak_index - TAP_BITS'(candidate_age) : '0;
      detected <= candidate_found;
    end
  end

  // ABSOLUTE VALUES
  always_ff @(posedge clk) begin
    if (step[STEP_ABSOLUTE]) begin
      concave <= curvature < 0;
      slope_negative <= slope < 0;
      slope_zero <= slope == 0;
      divisor <= (CURVE_BITS-1)'(curvature < 0 ? curvature_negated : curvature);
      edge_tap <= detected && (tap == '0 || tap == '1);
    end
  end

  // DIVIDER
  // Every step doubles the remainder and subtracts twice abs(D), so the
  // first step, which compares abs(E) with abs(D), needs no other shift. It
  // gives the quotient bit of weight 128 and tells a clamped fit.
  assign shifted = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {1'b0, divisor, 1'b0};

  always_ff @(posedge clk) begin
    if (step[STEP_ABSOLUTE]) begin
      remainder <= slope < 0 ? slope_negated : slope;
    end else if (dividing) begin
      remainder <= difference[CURVE_BITS+1] ? shifted[CURVE_BITS-1:0] : difference[CURVE_BITS-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], !difference[CURVE_BITS+1]};
    end
  end

  always_ff @(posedge clk) begin
    if (step[STEP_DIVIDE_FIRST]) begin
      over <= !difference[CURVE_BITS+1] && difference != '0;
    end
  end

  // OFFSET
  // Half a tap towards the larger neighbour when the fit is clamped, else
  // the vertex offset, signed against E.
  assign magnitude = !concave || over ? (QUOTIENT_BITS+1)'(128) : {1'b0, quotient};

  always_ff @(posedge clk) begin
    if (step[STEP_OFFSET]) begin
      if (!detected || edge_tap || slope_zero) begin
        offset <= '0;
      end else if (slope_negative) begin
        offset <= OFFSET_BITS'(magnitude);
      end else begin
        offset <= -OFFSET_BITS'(magnitude);
      end
      clamped <= detected && !edge_tap && (!concave || over);
    end
  end

endmodule
