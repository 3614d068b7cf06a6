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
