// Result record register and its valid/ready handshake.
module toa_result
  import toa_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     load,
  input  logic [TAP_BITS-1:0]      tap,
  input  logic [OFFSET_BITS-1:0]   offset,
  input  logic [TAP_BITS-1:0]      peak_index,
  input  logic                     detected,
  input  logic                     clamped,
  input  logic                     edge_tap,
  input  logic [SEQUENCE_BITS-1:0] sequence_number,
  output logic                     res_valid,
  output logic [RESULT_BITS-1:0]   res_data,
  input  logic                     res_ready
);

  logic [ARRIVAL_BITS-1:0] arrival;   // unsigned 10.8 taps

  assign arrival = {tap, 8'd0} + ARRIVAL_BITS'(signed'(offset));

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= {sequence_number, edge_tap, clamped, !detected, detected, peak_index, arrival};
    end
  end

  // Loads never meet a waiting record, because the detection pass starts
  // only while res_valid is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

endmodule
