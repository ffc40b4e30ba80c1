module toa_chain (clk_core, pwr_data);
  input clk_core;
  output pwr_data;
  DFFHQNx1_ASAP7_75t_R power_register (.CLK(clk_core), .D(pwr_data), .QN(pwr_data));
endmodule
