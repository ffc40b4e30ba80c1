// Tap powers of both segments and the chain power.
module toa_power (
  input  logic        clk,
  input  logic [31:0] segment0,  // I in 15:0, Q in 31:16
  input  logic [31:0] segment1,
  output logic [32:0] power
);

  logic [63:0] samples;
  logic [30:0] square [4];
  logic [31:0] segment_power [2];

  assign samples = {segment1, segment0};

  // SQUARES
  // A square is built from its byte halves, high^2 * 2^16 + high * low * 2^9
  // + low^2, so that each stage holds 8 x 8 products only.
  for (genvar s = 0; s < 4; s++) begin : gen_square
    logic signed [7:0]  high;
    logic [7:0]         low;
    logic [14:0]        high_square;
    logic signed [15:0] cross_term;
    logic [15:0]        low_square;

    assign high = samples[16*s+8 +: 8];
    assign low = samples[16*s +: 8];

    always_ff @(posedge clk) begin
      high_square <= 15'(16'(high) * 16'(high));
      cross_term <= 16'(high) * $signed({8'd0, low});
      low_square <= 16'(low) * 16'(low);
    end

    always_ff @(posedge clk) begin
      square[s] <= 31'((32'(high_square) << 16) + (32'(cross_term) << 9) + 32'(low_square));
    end
  end

  // SEGMENT POWER
  always_ff @(posedge clk) begin
    segment_power[0] <= 32'(square[0]) + 32'(square[1]);
    segment_power[1] <= 32'(square[2]) + 32'(square[3]);
  end

  // CHAIN POWER
  always_ff @(posedge clk) begin
    power <= 33'(segment_power[0]) + 33'(segment_power[1]);
  end

endmodule
