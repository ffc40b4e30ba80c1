module toa_combiner (clk_core, res_valid);
  input clk_core;
  output res_valid;
  toa_chain u_chain_0 (.clk_core(clk_core), .pwr_data(res_valid));
endmodule
