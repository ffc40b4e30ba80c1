name,figure,value
toa_chain,bench_measurement_cycles,2374
toa_chain,cell_area_um2,3084.71
toa_chain,core_area_um2,10757.9
toa_chain,die_area_um2,11210.7
toa_chain,excepted_endpoints,0
toa_chain,exceptions,4
toa_chain,hold_slack_ns,0.015408
toa_chain,period_ns,0.909
toa_chain,power_mw,43.3803
toa_chain,setup_slack_ns,0.023373
toa_chain,synth_cells,19118
toa_chain,timed_endpoints,11044
toa_chain,wire_length_um,143327
