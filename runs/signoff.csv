name,figure,value
douala_peq,bench_cycles_per_symbol,24
douala_peq,bench_post_cycles,466
douala_peq,cell_area_um2,855354
douala_peq,core_area_um2,6.08232e+06
douala_peq,die_area_um2,6.12458e+06
douala_peq,excepted_endpoints,16866
douala_peq,exceptions,25
douala_peq,hold_slack_ns,0.096838
douala_peq,max_delays_ns,68.138
douala_peq,period_ns,8.138
douala_peq,power_mw,43.8651
douala_peq,setup_slack_ns,0.556216
douala_peq,synth_cells,33976
douala_peq,timed_endpoints,69337
douala_peq,wire_length_um,3.55746e+06
