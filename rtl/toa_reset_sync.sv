// Reset synchronizer with the test-mode bypass from the pin.
module toa_reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous pin
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic synchronized;

  // Plain flops without reset, since they carry the reset itself.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    synchronized <= first_stage;
  end

  assign reset_n = test_mode ? rst_n : synchronized;

endmodule
