// Capture of the chain powers and the pipelined sum of all eight chains.
module toa_adder_tree
  import toa_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic [CHAINS-1:0][CHAIN_POWER_BITS-1:0] pwr_data,
  input  logic                                    sample_noise,     // tags of pwr_data
  input  logic                                    sample_detect,
  output logic [COMBINED_POWER_BITS-1:0]          power,
  output logic                                    power_noise,      // tags of power
  output logic                                    power_detect,
  output logic                                    next_detect       // tag one stage ahead of power
);

  logic [CHAINS-1:0][CHAIN_POWER_BITS-1:0]       captured;
  logic [CHAINS/2-1:0][CHAIN_POWER_BITS:0]       pair_sum;
  logic [CHAINS/4-1:0][CHAIN_POWER_BITS+1:0]     quad_sum;
  logic [3:1]                                    noise_tag;    // capture, pair, quad
  logic [3:1]                                    detect_tag;

  // CAPTURE
  always_ff @(posedge clk) begin
    captured <= pwr_data;
  end

  // ADDER LEVELS
  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAINS / 2; i++) begin
      pair_sum[i] <= captured[2 * i] + captured[2 * i + 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAINS / 4; i++) begin
      quad_sum[i] <= pair_sum[2 * i] + pair_sum[2 * i + 1];
    end
  end

  always_ff @(posedge clk) begin
    power <= quad_sum[0] + quad_sum[1];
  end

  // TAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      noise_tag <= '0;
      detect_tag <= '0;
      power_noise <= 1'b0;
      power_detect <= 1'b0;
    end else begin
      noise_tag <= {noise_tag[2:1], sample_noise};
      detect_tag <= {detect_tag[2:1], sample_detect};
      power_noise <= noise_tag[3];
      power_detect <= detect_tag[3];
    end
  end

  assign next_detect = detect_tag[3];

endmodule
