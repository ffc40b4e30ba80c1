source flow/toa_chain/settings.tcl

# Settings that the placed partition does not meet
set signal_layers M1-M7
set macro_channel 4.0
set clock_pin_fraction 0.25
