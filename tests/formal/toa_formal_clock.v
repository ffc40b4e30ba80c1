// The clock changes at every step of a multiclock proof, so that every pair of steps holds one rising edge.
module toa_formal_clock (
  input wire clk
);

  reg previous;
  reg step_valid = 1'b0;

  always @($global_clock) begin
    previous <= clk;
    step_valid <= 1'b1;
  end

  always @* begin
    if (step_valid) assume (clk != previous);
  end

endmodule
