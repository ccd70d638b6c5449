name,figure,value
aragats_sdm,bench_cycles_per_tone,2
aragats_sdm,bench_latency_cycles,13
aragats_sdm,bench_steady_from_ns,8070
aragats_sdm,bench_steady_to_ns,12597
aragats_sdm,cell_area_um2,13768.7
aragats_sdm,core_area_um2,57071.7
aragats_sdm,die_area_um2,58137.6
aragats_sdm,excepted_endpoints,404
aragats_sdm,exceptions,36
aragats_sdm,hold_slack_ns,0.005193
aragats_sdm,max_delays_ns,10.7407
aragats_sdm,own_power_mw,75.8555
aragats_sdm,period_ns,0.7407
aragats_sdm,power_mw,126.785
aragats_sdm,setup_slack_ns,0.020634
aragats_sdm,synth_cells,83408
aragats_sdm,timed_endpoints,58472
aragats_sdm,wire_length_um,842997
aragats_sdm_eco_incomplete,bench_cycles_per_tone,2
aragats_sdm_eco_incomplete,bench_latency_cycles,13
aragats_sdm_eco_incomplete,bench_steady_from_ns,8070
aragats_sdm_eco_incomplete,bench_steady_to_ns,12597
aragats_sdm_eco_incomplete,cell_area_um2,13625.6
aragats_sdm_eco_incomplete,core_area_um2,57071.7
aragats_sdm_eco_incomplete,die_area_um2,58137.6
aragats_sdm_eco_incomplete,excepted_endpoints,404
aragats_sdm_eco_incomplete,exceptions,36
aragats_sdm_eco_incomplete,hold_slack_ns,0.004802
aragats_sdm_eco_incomplete,max_delays_ns,10.7407
aragats_sdm_eco_incomplete,period_ns,0.7407
aragats_sdm_eco_incomplete,power_mw,86.0071
aragats_sdm_eco_incomplete,setup_slack_ns,0.02094
aragats_sdm_eco_incomplete,synth_cells,78018
aragats_sdm_eco_incomplete,timed_endpoints,61154
aragats_sdm_eco_incomplete,wire_length_um,815175
