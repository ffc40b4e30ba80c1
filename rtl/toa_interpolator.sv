// Fractional-delay interpolator of one segment, I and Q alike.
module toa_interpolator
  import toa_pkg::*;
(
  input  logic                         clk,
  input  logic [INTERP_TAPS-1:0][15:0] coefficients,
  input  logic [31:0]                  tap,          // newest tap, I in 15:0
  output logic [31:0]                  interpolated  // rounded and saturated, I in 15:0
);

  // Column sums hold their largest magnitudes with a sign bit.
  localparam int UPPER_BITS = $clog2(INTERP_TAPS * 16384 + 1) + 1;
  localparam int MIDDLE_BITS = $clog2(2 * INTERP_TAPS * 32640 + 1) + 1;
  localparam int LOWER_BITS = $clog2(INTERP_TAPS * 65025 + 1);
  localparam int SUM_BITS = 31 + $clog2(INTERP_TAPS + 1);  // holds N * 2^30
  localparam int KEPT_BITS = SUM_BITS - 13;
  localparam int SHIFTED_BITS = SUM_BITS - 14;

  logic [31:0] window [INTERP_TAPS];  // window[INTERP_TAPS-1] is the newest tap

  // TAP WINDOW
  always_ff @(posedge clk) begin
    window[INTERP_TAPS-1] <= tap;
    for (int k = 0; k < INTERP_TAPS - 1; k++) begin
      window[k] <= window[k+1];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [15:0]            high_high [INTERP_TAPS];
    logic signed [15:0]            high_low [INTERP_TAPS];
    logic signed [15:0]            low_high [INTERP_TAPS];
    logic [15:0]                   low_low [INTERP_TAPS];
    logic signed [UPPER_BITS-1:0]  upper_total;
    logic signed [MIDDLE_BITS-1:0] middle_total;
    logic [LOWER_BITS-1:0]         lower_total;
    logic signed [UPPER_BITS-1:0]  upper;
    logic signed [MIDDLE_BITS-1:0] middle;
    logic [LOWER_BITS-1:0]         lower;
    logic [KEPT_BITS-1:0]          total;  // bits below 13 only carry into the rounding
    logic [SUM_BITS-1:13]          sum;
    logic [SHIFTED_BITS-1:0]       shifted;
    logic                          in_range;

    // PARTIAL PRODUCTS
    // Coefficient and sample are both split into bytes, so that a stage
    // holds one 8 x 8 multiply and the products are summed by column.
    for (genvar k = 0; k < INTERP_TAPS; k++) begin : gen_multiplier
      logic signed [15:0] coefficient_high;
      logic signed [15:0] coefficient_low;
      logic signed [15:0] sample_high;
      logic signed [15:0] sample_low;

      assign coefficient_high = 16'($signed(coefficients[k][15:8]));
      assign coefficient_low = 16'(coefficients[k][7:0]);
      assign sample_high = 16'($signed(window[k][16*part+8 +: 8]));
      assign sample_low = 16'(window[k][16*part +: 8]);

      always_ff @(posedge clk) begin
        high_high[k] <= coefficient_high * sample_high;
        high_low[k] <= coefficient_high * sample_low;
        low_high[k] <= coefficient_low * sample_high;
        low_low[k] <= 16'(coefficient_low * sample_low);
      end
    end

    // COLUMN SUMS
    always_comb begin
      upper_total = '0;
      middle_total = '0;
      lower_total = '0;
      for (int k = 0; k < INTERP_TAPS; k++) begin
        upper_total = upper_total + UPPER_BITS'(high_high[k]);
        middle_total = middle_total + MIDDLE_BITS'(high_low[k]) + MIDDLE_BITS'(low_high[k]);
        lower_total = lower_total + LOWER_BITS'(low_low[k]);
      end
    end

    always_ff @(posedge clk) begin
      upper <= upper_total;
      middle <= middle_total;
      lower <= lower_total;
    end

    // SUM
    assign total = KEPT_BITS'(((SUM_BITS'(upper) <<< 16) + (SUM_BITS'(middle) <<< 8) + SUM_BITS'(lower)) >>> 13);

    always_ff @(posedge clk) begin
      sum <= total;
    end

    // ROUND AND SATURATE
    assign shifted = sum[SUM_BITS-1:14] + SHIFTED_BITS'(sum[13]);
    assign in_range = shifted[SHIFTED_BITS-1:15] == '0 || shifted[SHIFTED_BITS-1:15] == '1;

    always_ff @(posedge clk) begin
      if (in_range) begin
        interpolated[16*part +: 16] <= shifted[15:0];
      end else begin
        interpolated[16*part +: 16] <= {shifted[SHIFTED_BITS-1], {15{!shifted[SHIFTED_BITS-1]}}};
      end
    end
  end

endmodule
