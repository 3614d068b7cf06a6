name,figure,value
cooma_eepp,bench_cycles,139179
cooma_eepp,bench_flip_latency_cycles,9115
cooma_eepp,cell_area_um2,16115.9
cooma_eepp,core_area_um2,57107.5
cooma_eepp,die_area_um2,95952.7
cooma_eepp,excepted_endpoints,4538
cooma_eepp,exceptions,18
cooma_eepp,hold_slack_ns,0.005596
cooma_eepp,max_delays_ns,10.709
cooma_eepp,period_ns,0.709
cooma_eepp,power_mw,269.214
cooma_eepp,setup_slack_ns,0.021039
cooma_eepp,synth_cells,92268
cooma_eepp,timed_endpoints,75882
cooma_eepp,wire_length_um,1.03892e+06
cooma_eepp_eco,bench_cycles,139179
cooma_eepp_eco,bench_flip_latency_cycles,9115
cooma_eepp_eco,cell_area_um2,16124.3
cooma_eepp_eco,core_area_um2,57107.5
cooma_eepp_eco,die_area_um2,95952.7
cooma_eepp_eco,excepted_endpoints,4538
cooma_eepp_eco,exceptions,18
cooma_eepp_eco,hold_slack_ns,0.005596
cooma_eepp_eco,max_delays_ns,10.709
cooma_eepp_eco,period_ns,0.709
cooma_eepp_eco,power_mw,269.216
cooma_eepp_eco,setup_slack_ns,0.021039
cooma_eepp_eco,synth_cells,92373
cooma_eepp_eco,timed_endpoints,75890
cooma_eepp_eco,wire_length_um,1.04042e+06
