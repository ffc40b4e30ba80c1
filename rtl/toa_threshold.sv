// Noise sum over the noise pass and the detection threshold.
module toa_threshold
  import toa_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [COMBINED_POWER_BITS-1:0] power,
  input  logic                           power_noise,
  input  logic [SCALE_BITS-1:0]          scale,        // unsigned Q8.8
  output logic [THRESHOLD_BITS-1:0]      threshold
);

  localparam int PRODUCT_BITS = COMBINED_POWER_BITS + SCALE_BITS;

  logic [NOISE_SUM_BITS-1:0]      noise_sum;
  logic [COMBINED_POWER_BITS-1:0] noise_floor;
  logic                           noise_previous;
  logic                           noise_done;
  logic                           multiplying;
  logic [1:0]                     steps_left;
  logic [SCALE_BITS-1:0]          multiplier;     // scale, shifted one nibble a step
  logic [PRODUCT_BITS-1:0]        product;        // noise floor times scale

  // NOISE SUM
  // The sum holds after the pass until the multiplier has taken the floor.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      noise_previous <= 1'b0;
    end else begin
      noise_previous <= power_noise;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      noise_sum <= '0;
    end else if (power_noise) begin
      noise_sum <= noise_sum + NOISE_SUM_BITS'(power);
    end else if (multiplying && steps_left == 2'd0) begin
      noise_sum <= '0;
    end
  end

  assign noise_done = noise_previous && !power_noise;
  assign noise_floor = noise_sum[NOISE_SUM_BITS-1:8];

  // MULTIPLIER
  // Four steps of one scale nibble each, most significant first, finish
  // well before the detection pass presents its first sample.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      multiplying <= 1'b0;
      steps_left <= 2'd3;
    end else if (noise_done || multiplying) begin
      multiplying <= steps_left != 2'd0;
      steps_left <= steps_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_done || multiplying) begin
      multiplier <= {multiplier[SCALE_BITS-5:0], 4'd0};
    end else begin
      multiplier <= scale;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_done || multiplying) begin
      product <= (multiplying ? {product[PRODUCT_BITS-5:0], 4'd0} : '0) + PRODUCT_BITS'(noise_floor) * multiplier[SCALE_BITS-1:SCALE_BITS-4];
    end
  end

  assign threshold = product[PRODUCT_BITS-1:8];

endmodule
