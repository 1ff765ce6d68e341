name,figure,value
client_partition,bench_client_cycles_per_word,2.17885
client_partition,bench_input_words_per_cycle,1
client_partition,bench_latency_in_cycles,13
client_partition,bench_latency_out_cycles,4
client_partition,bench_phase_error_ns,2.37
client_partition,cell_area_um2,463204
client_partition,core_area_um2,1.18407e+06
client_partition,die_area_um2,1.21158e+06
client_partition,excepted_endpoints,0
client_partition,exceptions,5
client_partition,hold_slack_ns,0.061709
client_partition,period_ns,7.47
client_partition,power_mw,39.3214
client_partition,setup_slack_ns,-0.18554
client_partition,synth_cells,25565
client_partition,timed_endpoints,15490
client_partition,wire_length_um,1.5803e+06
