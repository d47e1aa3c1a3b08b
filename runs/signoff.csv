name,figure,value
zapateado_dec-block,bench_frame_cycles,25600
zapateado_dec-block,bench_latency_cycles,4
zapateado_dec-block,cell_area_um2,783322
zapateado_dec-block,core_area_um2,3.94261e+06
zapateado_dec-block,die_area_um2,4.03095e+06
zapateado_dec-block,excepted_endpoints,310
zapateado_dec-block,exceptions,16
zapateado_dec-block,hold_slack_ns,0.077859
zapateado_dec-block,latency_spread_cycles,0
zapateado_dec-block,max_delays_ns,49.7656
zapateado_dec-block,period_ns,9.76562
zapateado_dec-block,power_mw,8.61077
zapateado_dec-block,setup_slack_ns,1.54127
zapateado_dec-block,synth_cells,32777
zapateado_dec-block,timed_endpoints,28066
zapateado_dec-block,wire_length_um,3.3717e+06
