name,figure,value
cooma_eepp,bench_cycles,139179
cooma_eepp,bench_flip_latency_cycles,9115
cooma_eepp,cell_area_um2,16080.3
cooma_eepp,core_area_um2,57107.5
cooma_eepp,die_area_um2,95952.7
cooma_eepp,excepted_endpoints,4578
cooma_eepp,exceptions,18
cooma_eepp,hold_slack_ns,0.011871
cooma_eepp,max_delays_ns,10.709
cooma_eepp,period_ns,0.709
cooma_eepp,power_mw,125.822
cooma_eepp,setup_slack_ns,0.057379
cooma_eepp,synth_cells,90861
cooma_eepp,timed_endpoints,76379
cooma_eepp,wire_length_um,1.06374e+06
cooma_eepp_1g5,bench_cycles,139179
cooma_eepp_1g5,bench_flip_latency_cycles,9115
cooma_eepp_1g5,cell_area_um2,16080.3
cooma_eepp_1g5,core_area_um2,57107.5
cooma_eepp_1g5,die_area_um2,95952.7
cooma_eepp_1g5,excepted_endpoints,4578
cooma_eepp_1g5,exceptions,18
cooma_eepp_1g5,hold_slack_ns,0.011871
cooma_eepp_1g5,max_delays_ns,10.666
cooma_eepp_1g5,period_ns,0.666
cooma_eepp_1g5,power_mw,133.433
cooma_eepp_1g5,setup_slack_ns,0.014379
cooma_eepp_1g5,synth_cells,90861
cooma_eepp_1g5,timed_endpoints,76379
cooma_eepp_1g5,wire_length_um,1.06374e+06
