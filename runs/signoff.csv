name,figure,value
douala_peq,bench_cycles_per_symbol,24
douala_peq,bench_peak_cycles_per_symbol,24
douala_peq,bench_peak_from_ns,12821.4
douala_peq,bench_peak_to_ns,532351
douala_peq,bench_post_cycles,466
douala_peq,bench_post_duty_pct,97.08
douala_peq,bench_short_cycles_per_symbol,24
douala_peq,cell_area_um2,942938
douala_peq,core_area_um2,6.08232e+06
douala_peq,die_area_um2,6.12458e+06
douala_peq,excepted_endpoints,17394
douala_peq,exceptions,25
douala_peq,hold_slack_ns,0.075332
douala_peq,max_delays_ns,68.138
douala_peq,period_ns,8.138
douala_peq,power_mw,31.7089
douala_peq,setup_slack_ns,0.457874
douala_peq,synth_cells,37142
douala_peq,timed_endpoints,71185
douala_peq,wire_length_um,3.90511e+06
douala_peq_2lane,bench_cycles_per_symbol,23.9172
douala_peq_2lane,bench_peak_cycles_per_symbol,23.9992
douala_peq_2lane,bench_peak_from_ns,16532.3
douala_peq_2lane,bench_peak_to_ns,519265
douala_peq_2lane,bench_post_cycles,466
douala_peq_2lane,bench_post_duty_pct,99.57
douala_peq_2lane,bench_short_cycles_per_symbol,29.125
douala_peq_2lane,cell_area_um2,1.18549e+06
douala_peq_2lane,core_area_um2,6.77089e+06
douala_peq_2lane,die_area_um2,6.81532e+06
douala_peq_2lane,excepted_endpoints,21576
douala_peq_2lane,exceptions,25
douala_peq_2lane,hold_slack_ns,0.082765
douala_peq_2lane,max_delays_ns,68.138
douala_peq_2lane,period_ns,8.138
douala_peq_2lane,power_mw,49.8286
douala_peq_2lane,setup_slack_ns,0.48959
douala_peq_2lane,synth_cells,49613
douala_peq_2lane,timed_endpoints,87028
douala_peq_2lane,wire_length_um,4.72594e+06
douala_peq_2lane_eco1,bench_cycles_per_symbol,23.9172
douala_peq_2lane_eco1,bench_peak_cycles_per_symbol,23.9992
douala_peq_2lane_eco1,bench_peak_from_ns,16532.3
douala_peq_2lane_eco1,bench_peak_to_ns,519265
douala_peq_2lane_eco1,bench_post_cycles,466
douala_peq_2lane_eco1,bench_post_duty_pct,99.57
douala_peq_2lane_eco1,bench_short_cycles_per_symbol,29.125
douala_peq_2lane_eco1,cell_area_um2,1.0825e+06
douala_peq_2lane_eco1,core_area_um2,6.77089e+06
douala_peq_2lane_eco1,die_area_um2,6.81532e+06
douala_peq_2lane_eco1,excepted_endpoints,20878
douala_peq_2lane_eco1,exceptions,25
douala_peq_2lane_eco1,hold_slack_ns,0.083487
douala_peq_2lane_eco1,max_delays_ns,68.138
douala_peq_2lane_eco1,period_ns,8.138
douala_peq_2lane_eco1,power_mw,65.7106
douala_peq_2lane_eco1,setup_slack_ns,0.23486
douala_peq_2lane_eco1,synth_cells,45376
douala_peq_2lane_eco1,timed_endpoints,84780
douala_peq_2lane_eco1,wire_length_um,4.32586e+06
douala_peq_2lane_eco2,bench_cycles_per_symbol,23.9172
douala_peq_2lane_eco2,bench_peak_cycles_per_symbol,23.9992
douala_peq_2lane_eco2,bench_peak_from_ns,16532.3
douala_peq_2lane_eco2,bench_peak_to_ns,519265
douala_peq_2lane_eco2,bench_post_cycles,466
douala_peq_2lane_eco2,bench_post_duty_pct,99.57
douala_peq_2lane_eco2,bench_short_cycles_per_symbol,29.125
douala_peq_2lane_eco2,cell_area_um2,1.18871e+06
douala_peq_2lane_eco2,core_area_um2,6.77089e+06
douala_peq_2lane_eco2,die_area_um2,6.81532e+06
douala_peq_2lane_eco2,excepted_endpoints,21730
douala_peq_2lane_eco2,exceptions,25
douala_peq_2lane_eco2,hold_slack_ns,0.082384
douala_peq_2lane_eco2,max_delays_ns,68.138
douala_peq_2lane_eco2,period_ns,8.138
douala_peq_2lane_eco2,power_mw,50.496
douala_peq_2lane_eco2,setup_slack_ns,0.628383
douala_peq_2lane_eco2,synth_cells,49512
douala_peq_2lane_eco2,timed_endpoints,86964
douala_peq_2lane_eco2,wire_length_um,4.63798e+06
douala_peq_eco1,bench_cycles_per_symbol,24
douala_peq_eco1,bench_peak_cycles_per_symbol,24
douala_peq_eco1,bench_peak_from_ns,12821.4
douala_peq_eco1,bench_peak_to_ns,532351
douala_peq_eco1,bench_post_cycles,466
douala_peq_eco1,bench_post_duty_pct,97.08
douala_peq_eco1,bench_short_cycles_per_symbol,24
douala_peq_eco1,cell_area_um2,859919
douala_peq_eco1,core_area_um2,6.08232e+06
douala_peq_eco1,die_area_um2,6.12458e+06
douala_peq_eco1,excepted_endpoints,16936
douala_peq_eco1,exceptions,25
douala_peq_eco1,hold_slack_ns,0.08054
douala_peq_eco1,max_delays_ns,68.138
douala_peq_eco1,period_ns,8.138
douala_peq_eco1,power_mw,43.0598
douala_peq_eco1,setup_slack_ns,0.179349
douala_peq_eco1,synth_cells,34689
douala_peq_eco1,timed_endpoints,69681
douala_peq_eco1,wire_length_um,3.71145e+06
douala_peq_eco2,bench_cycles_per_symbol,24
douala_peq_eco2,bench_peak_cycles_per_symbol,24
douala_peq_eco2,bench_peak_from_ns,12821.4
douala_peq_eco2,bench_peak_to_ns,532351
douala_peq_eco2,bench_post_cycles,466
douala_peq_eco2,bench_post_duty_pct,97.08
douala_peq_eco2,bench_short_cycles_per_symbol,24
douala_peq_eco2,cell_area_um2,953445
douala_peq_eco2,core_area_um2,6.08232e+06
douala_peq_eco2,die_area_um2,6.12458e+06
douala_peq_eco2,excepted_endpoints,17542
douala_peq_eco2,exceptions,25
douala_peq_eco2,hold_slack_ns,0.079989
douala_peq_eco2,max_delays_ns,68.138
douala_peq_eco2,period_ns,8.138
douala_peq_eco2,power_mw,31.5867
douala_peq_eco2,setup_slack_ns,0.432729
douala_peq_eco2,synth_cells,37137
douala_peq_eco2,timed_endpoints,71133
douala_peq_eco2,wire_length_um,3.97168e+06
