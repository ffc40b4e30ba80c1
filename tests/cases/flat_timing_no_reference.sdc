create_clock -name clk_core -period 0.909000 [get_ports {clk_core}]
set_input_delay 0.360000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {cir0_valid}]
set_output_delay 0.360000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {cir0_ready}]
