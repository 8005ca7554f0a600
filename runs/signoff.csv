name,figure,value
nacre,bench_latency_cycles,63
nacre,bench_mpixels_per_s,20.044
nacre,bench_power_end_ns,1.3599e+06
nacre,bench_power_start_ns,982304
nacre,cell_area_um2,688302
nacre,core_area_um2,2.78923e+06
nacre,die_area_um2,5.71688e+06
nacre,excepted_endpoints,6100
nacre,exceptions,22
nacre,hold_slack_ns,0.140227
nacre,max_delays_ns,8.5
nacre,multicycles,10
nacre,period_ns,8.51
nacre,power_mw,63.459
nacre,setup_slack_ns,0.942632
nacre,synth_cells,38074
nacre,timed_endpoints,48960
nacre,wire_length_um,2.75212e+06
