name,figure,value
alabaster_pcg,bench_cycles,68113
alabaster_pcg,bench_first_beat_cycles,6400
alabaster_pcg,bench_iteration_cycles,608
alabaster_pcg,bench_lanes,3
alabaster_pcg,bench_step_cycles,6463
alabaster_pcg,cell_area_um2,838888
alabaster_pcg,core_area_um2,2.1427e+06
alabaster_pcg,die_area_um2,2.19415e+06
alabaster_pcg,excepted_endpoints,1854
alabaster_pcg,exceptions,10
alabaster_pcg,hold_slack_ns,0.054816
alabaster_pcg,iteration_margin_cycles,108
alabaster_pcg,max_delays_ns,7.299
alabaster_pcg,period_ns,7.299
alabaster_pcg,power_mw,51.2928
alabaster_pcg,setup_slack_ns,0.815184
alabaster_pcg,synth_cells,40297
alabaster_pcg,timed_endpoints,30102
alabaster_pcg,wire_length_um,2.81117e+06
