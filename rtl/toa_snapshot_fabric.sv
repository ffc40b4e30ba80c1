// Fabric side of the calibration snapshot handshake.
module toa_snapshot_fabric (
  input  logic clk,
  input  logic reset_n,
  input  logic request,          // from the core domain
  output logic acknowledge,      // to the core domain
  output logic snapshot_taken,   // acknowledge rises at the next edge
  output logic in_progress
);

  logic request_synchronized;

  toa_sync u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_synchronized)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synchronized;
    end
  end

  assign snapshot_taken = request_synchronized && !acknowledge;
  assign in_progress = request_synchronized || acknowledge;

endmodule
