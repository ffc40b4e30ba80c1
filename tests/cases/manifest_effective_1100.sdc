create_clock -name clk_core -period 0.909000 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.027300 clk_core
set_clock_uncertainty -hold 0.008000 clk_core
