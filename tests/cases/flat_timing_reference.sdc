set_output_delay 0.450000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_chain_0/clk_core}] [get_ports {res_valid}]
