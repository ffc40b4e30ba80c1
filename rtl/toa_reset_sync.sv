// Reset synchronizer with the test-mode bypass from the pin.
module toa_reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous pin
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic synchronized;
  logic functional_mode;

  // Plain flops without reset, since they carry the reset itself.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    synchronized <= first_stage;
  end

  // BYPASS SELECT
  // Kit cells kept by synthesis. A mux written in RTL was mapped to one OA222
  // with a consensus term of the pin and the synchronized reset, so the pin
  // reached the reset loads with test_mode low. Here test_mode low masks the
  // pin's AND term alone.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional_mode),
    .B2 (synchronized),
    .Y  (reset_n)
  );

endmodule
