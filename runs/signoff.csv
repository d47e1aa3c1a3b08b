name,figure,value
zapateado_dec,bench_frame_cycles,25600
zapateado_dec,bench_latency_cycles,4
zapateado_dec,cell_area_um2,772867
zapateado_dec,core_area_um2,3.94261e+06
zapateado_dec,die_area_um2,4.03095e+06
zapateado_dec,excepted_endpoints,310
zapateado_dec,exceptions,16
zapateado_dec,hold_slack_ns,0.079467
zapateado_dec,latency_spread_cycles,0
zapateado_dec,max_delays_ns,49.7656
zapateado_dec,period_ns,9.76562
zapateado_dec,power_mw,8.39177
zapateado_dec,setup_slack_ns,1.62938
zapateado_dec,synth_cells,32394
zapateado_dec,timed_endpoints,28032
zapateado_dec,wire_length_um,3.3305e+06
