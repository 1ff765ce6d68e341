name,figure,value
client_partition,bench_client_cycles_per_word,2.17885
client_partition,bench_input_words_per_cycle,1
client_partition,bench_latency_in_cycles,13
client_partition,bench_latency_out_cycles,4
client_partition,bench_phase_error_ns,2.103
client_partition,cell_area_um2,510229
client_partition,core_area_um2,1.37225e+06
client_partition,die_area_um2,1.40181e+06
client_partition,excepted_endpoints,0
client_partition,exceptions,5
client_partition,hold_slack_ns,0.053067
client_partition,period_ns,7.47
client_partition,power_mw,40.8341
client_partition,setup_slack_ns,0.043056
client_partition,synth_cells,28956
client_partition,timed_endpoints,16634
client_partition,wire_length_um,1.63993e+06
demapper,bench_client_cycles_per_word,2.17885
demapper,bench_input_words_per_cycle,1
demapper,bench_latency_in_cycles,13
demapper,bench_latency_out_cycles,4
demapper,bench_phase_error_ns,2.103
demapper,cell_area_um2,340260
demapper,core_area_um2,6.69904e+06
demapper,die_area_um2,6.74803e+06
demapper,excepted_endpoints,98
demapper,exceptions,13
demapper,hold_slack_ns,0.049282
demapper,max_delays_ns,15
demapper,period_ns,7.47
demapper,power_mw,197.688
demapper,setup_slack_ns,0.533454
demapper,synth_cells,12733
demapper,timed_endpoints,13749
demapper,wire_length_um,1.63405e+06
demapper_eco,bench_client_cycles_per_word,2.17885
demapper_eco,bench_input_words_per_cycle,1
demapper_eco,bench_latency_in_cycles,13
demapper_eco,bench_latency_out_cycles,4
demapper_eco,bench_phase_error_ns,2.37
demapper_eco,cell_area_um2,338514
demapper_eco,core_area_um2,6.66908e+06
demapper_eco,die_area_um2,6.7179e+06
demapper_eco,excepted_endpoints,98
demapper_eco,exceptions,13
demapper_eco,hold_slack_ns,0.078964
demapper_eco,max_delays_ns,15
demapper_eco,period_ns,7.47
demapper_eco,power_mw,195.273
demapper_eco,setup_slack_ns,0.533232
demapper_eco,synth_cells,12770
demapper_eco,timed_endpoints,13348
demapper_eco,wire_length_um,1.69638e+06
