name,figure,value
zapateado_dec,bench_frame_cycles,25600
zapateado_dec,bench_latency_cycles,4
zapateado_dec,cell_area_um2,694861
zapateado_dec,core_area_um2,3.94261e+06
zapateado_dec,die_area_um2,4.03095e+06
zapateado_dec,excepted_endpoints,320
zapateado_dec,exceptions,16
zapateado_dec,hold_slack_ns,0.056265
zapateado_dec,latency_spread_cycles,0
zapateado_dec,max_delays_ns,49.7656
zapateado_dec,period_ns,9.76562
zapateado_dec,power_mw,19.6667
zapateado_dec,setup_slack_ns,2.06678
zapateado_dec,synth_cells,34060
zapateado_dec,timed_endpoints,25398
zapateado_dec,wire_length_um,3.04715e+06
