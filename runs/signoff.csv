name,figure,value
toa_chain,bench_measurement_cycles,2374
toa_chain,cell_area_um2,3137.35
toa_chain,core_area_um2,10757.9
toa_chain,die_area_um2,11210.7
toa_chain,excepted_endpoints,0
toa_chain,exceptions,4
toa_chain,hold_slack_ns,0.01705
toa_chain,period_ns,0.909
toa_chain,power_mw,42.6083
toa_chain,setup_slack_ns,0.030829
toa_chain,synth_cells,18983
toa_chain,timed_endpoints,11108
toa_chain,wire_length_um,147487
toa_chain_1200,bench_measurement_cycles,2374
toa_chain_1200,cell_area_um2,3154.08
toa_chain_1200,core_area_um2,10757.9
toa_chain_1200,die_area_um2,11210.7
toa_chain_1200,excepted_endpoints,0
toa_chain_1200,exceptions,4
toa_chain_1200,hold_slack_ns,0.014518
toa_chain_1200,period_ns,0.833
toa_chain_1200,power_mw,45.6599
toa_chain_1200,setup_slack_ns,0.020442
toa_chain_1200,synth_cells,18983
toa_chain_1200,timed_endpoints,11108
toa_chain_1200,wire_length_um,146062
toa_combiner,bench_measurement_cycles,2374
toa_combiner,cell_area_um2,4474.41
toa_combiner,core_area_um2,108341
toa_combiner,die_area_um2,108471
toa_combiner,excepted_endpoints,3024
toa_combiner,exceptions,14
toa_combiner,hold_slack_ns,0.004688
toa_combiner,max_delays_ns,10.909
toa_combiner,period_ns,0.909
toa_combiner,power_mw,349.689
toa_combiner,setup_slack_ns,0.085823
toa_combiner,synth_cells,20439
toa_combiner,timed_endpoints,23468
toa_combiner,wire_length_um,549616
toa_combiner_1200,bench_measurement_cycles,2374
toa_combiner_1200,cell_area_um2,4329.59
toa_combiner_1200,core_area_um2,108341
toa_combiner_1200,die_area_um2,108471
toa_combiner_1200,excepted_endpoints,3024
toa_combiner_1200,exceptions,14
toa_combiner_1200,hold_slack_ns,0.005595
toa_combiner_1200,max_delays_ns,10.833
toa_combiner_1200,period_ns,0.833
toa_combiner_1200,power_mw,374.653
toa_combiner_1200,setup_slack_ns,0.059978
toa_combiner_1200,synth_cells,20188
toa_combiner_1200,timed_endpoints,23468
toa_combiner_1200,wire_length_um,490961
toa_combiner_1200_eco1,bench_measurement_cycles,2374
toa_combiner_1200_eco1,cell_area_um2,4362.23
toa_combiner_1200_eco1,core_area_um2,108341
toa_combiner_1200_eco1,die_area_um2,108471
toa_combiner_1200_eco1,excepted_endpoints,3024
toa_combiner_1200_eco1,exceptions,14
toa_combiner_1200_eco1,hold_slack_ns,0.013327
toa_combiner_1200_eco1,max_delays_ns,10.833
toa_combiner_1200_eco1,period_ns,0.833
toa_combiner_1200_eco1,power_mw,373.548
toa_combiner_1200_eco1,setup_slack_ns,0.037579
toa_combiner_1200_eco1,synth_cells,19931
toa_combiner_1200_eco1,timed_endpoints,23404
toa_combiner_1200_eco1,wire_length_um,481993
toa_combiner_eco1,bench_measurement_cycles,2374
toa_combiner_eco1,cell_area_um2,4402.23
toa_combiner_eco1,core_area_um2,108341
toa_combiner_eco1,die_area_um2,108471
toa_combiner_eco1,excepted_endpoints,3024
toa_combiner_eco1,exceptions,14
toa_combiner_eco1,hold_slack_ns,0.012098
toa_combiner_eco1,max_delays_ns,10.909
toa_combiner_eco1,period_ns,0.909
toa_combiner_eco1,power_mw,349.986
toa_combiner_eco1,setup_slack_ns,0.063656
toa_combiner_eco1,synth_cells,20332
toa_combiner_eco1,timed_endpoints,23404
toa_combiner_eco1,wire_length_um,482851
toa_combiner_tall,bench_measurement_cycles,2374
toa_combiner_tall,cell_area_um2,4724.79
toa_combiner_tall,core_area_um2,115777
toa_combiner_tall,die_area_um2,115847
toa_combiner_tall,excepted_endpoints,3024
toa_combiner_tall,exceptions,14
toa_combiner_tall,hold_slack_ns,0.01514
toa_combiner_tall,max_delays_ns,10.909
toa_combiner_tall,period_ns,0.909
toa_combiner_tall,power_mw,351.015
toa_combiner_tall,setup_slack_ns,0.033612
toa_combiner_tall,synth_cells,20439
toa_combiner_tall,timed_endpoints,23480
toa_combiner_tall,wire_length_um,691585
