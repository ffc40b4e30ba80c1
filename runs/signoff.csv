name,figure,value
toa_chain,bench_measurement_cycles,2374
toa_chain,cell_area_um2,3086.05
toa_chain,core_area_um2,10757.9
toa_chain,die_area_um2,11210.7
toa_chain,excepted_endpoints,0
toa_chain,exceptions,4
toa_chain,hold_slack_ns,0.014001
toa_chain,period_ns,0.909
toa_chain,power_mw,42.4306
toa_chain,setup_slack_ns,0.032474
toa_chain,synth_cells,19118
toa_chain,timed_endpoints,11044
toa_chain,wire_length_um,144863
toa_chain_1200,bench_measurement_cycles,2374
toa_chain_1200,cell_area_um2,3124.89
toa_chain_1200,core_area_um2,10757.9
toa_chain_1200,die_area_um2,11210.7
toa_chain_1200,excepted_endpoints,0
toa_chain_1200,exceptions,4
toa_chain_1200,hold_slack_ns,0.015134
toa_chain_1200,period_ns,0.833
toa_chain_1200,power_mw,45.4516
toa_chain_1200,setup_slack_ns,0.021123
toa_chain_1200,synth_cells,19118
toa_chain_1200,timed_endpoints,11044
toa_chain_1200,wire_length_um,144599
toa_combiner,bench_measurement_cycles,2374
toa_combiner,cell_area_um2,4307.94
toa_combiner,core_area_um2,108341
toa_combiner,die_area_um2,108471
toa_combiner,excepted_endpoints,3024
toa_combiner,exceptions,14
toa_combiner,hold_slack_ns,0.014691
toa_combiner,max_delays_ns,10.909
toa_combiner,period_ns,0.909
toa_combiner,power_mw,347.819
toa_combiner,setup_slack_ns,0.070287
toa_combiner,synth_cells,20302
toa_combiner,timed_endpoints,23292
toa_combiner,wire_length_um,451697
toa_combiner_1200,bench_measurement_cycles,2374
toa_combiner_1200,cell_area_um2,4461.89
toa_combiner_1200,core_area_um2,108341
toa_combiner_1200,die_area_um2,108471
toa_combiner_1200,excepted_endpoints,3024
toa_combiner_1200,exceptions,14
toa_combiner_1200,hold_slack_ns,0.01479
toa_combiner_1200,max_delays_ns,10.833
toa_combiner_1200,period_ns,0.833
toa_combiner_1200,power_mw,373.09
toa_combiner_1200,setup_slack_ns,0.019853
toa_combiner_1200,synth_cells,20206
toa_combiner_1200,timed_endpoints,23292
toa_combiner_1200,wire_length_um,467371
