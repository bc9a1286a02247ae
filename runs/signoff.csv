name,figure,value
alabaster_pcg,bench_cycles,68113
alabaster_pcg,bench_first_beat_cycles,6400
alabaster_pcg,bench_iteration_cycles,608
alabaster_pcg,bench_lanes,3
alabaster_pcg,bench_step_cycles,6463
alabaster_pcg,cell_area_um2,854795
alabaster_pcg,core_area_um2,2.54815e+06
alabaster_pcg,die_area_um2,2.60423e+06
alabaster_pcg,excepted_endpoints,1854
alabaster_pcg,exceptions,10
alabaster_pcg,hold_slack_ns,0.065514
alabaster_pcg,iteration_margin_cycles,108
alabaster_pcg,max_delays_ns,7.299
alabaster_pcg,period_ns,7.299
alabaster_pcg,power_mw,52.4207
alabaster_pcg,setup_slack_ns,0.646471
alabaster_pcg,synth_cells,40392
alabaster_pcg,timed_endpoints,30310
alabaster_pcg,wire_length_um,2.79611e+06
alabaster_pcg_150,bench_cycles,68113
alabaster_pcg_150,bench_first_beat_cycles,6400
alabaster_pcg_150,bench_iteration_cycles,608
alabaster_pcg_150,bench_lanes,3
alabaster_pcg_150,bench_step_cycles,6463
alabaster_pcg_150,cell_area_um2,858157
alabaster_pcg_150,core_area_um2,2.54815e+06
alabaster_pcg_150,die_area_um2,2.60423e+06
alabaster_pcg_150,excepted_endpoints,1636
alabaster_pcg_150,exceptions,12
alabaster_pcg_150,hold_slack_ns,0.068884
alabaster_pcg_150,iteration_margin_cycles,108
alabaster_pcg_150,max_delays_ns,39.13
alabaster_pcg_150,period_ns,6.666
alabaster_pcg_150,power_mw,56.7161
alabaster_pcg_150,setup_slack_ns,0.397324
alabaster_pcg_150,step_time_us,43.0824
alabaster_pcg_150,synth_cells,40559
alabaster_pcg_150,timed_endpoints,30271
alabaster_pcg_150,wire_length_um,2.76893e+06
alabaster_pcg_eco,bench_cycles,68113
alabaster_pcg_eco,bench_first_beat_cycles,6400
alabaster_pcg_eco,bench_iteration_cycles,608
alabaster_pcg_eco,bench_lanes,3
alabaster_pcg_eco,bench_step_cycles,6463
alabaster_pcg_eco,cell_area_um2,856270
alabaster_pcg_eco,core_area_um2,2.54815e+06
alabaster_pcg_eco,die_area_um2,2.60423e+06
alabaster_pcg_eco,eco_touched_share,0.00134519
alabaster_pcg_eco,excepted_endpoints,1636
alabaster_pcg_eco,exceptions,12
alabaster_pcg_eco,hold_slack_ns,0.052882
alabaster_pcg_eco,iteration_margin_cycles,108
alabaster_pcg_eco,max_delays_ns,20.198
alabaster_pcg_eco,period_ns,7.299
alabaster_pcg_eco,power_mw,52.16
alabaster_pcg_eco,setup_slack_ns,0.426713
alabaster_pcg_eco,synth_cells,40402
alabaster_pcg_eco,timed_endpoints,30255
alabaster_pcg_eco,wire_length_um,2.81763e+06
alabaster_pcg_lanes4,bench_cycles,68113
alabaster_pcg_lanes4,bench_first_beat_cycles,6400
alabaster_pcg_lanes4,bench_iteration_cycles,608
alabaster_pcg_lanes4,bench_lanes,4
alabaster_pcg_lanes4,bench_step_cycles,6463
alabaster_pcg_lanes4,cell_area_um2,933447
alabaster_pcg_lanes4,core_area_um2,2.86432e+06
alabaster_pcg_lanes4,die_area_um2,2.92376e+06
alabaster_pcg_lanes4,excepted_endpoints,1702
alabaster_pcg_lanes4,exceptions,12
alabaster_pcg_lanes4,hold_slack_ns,0.089599
alabaster_pcg_lanes4,iteration_margin_cycles,44
alabaster_pcg_lanes4,max_delays_ns,20.198
alabaster_pcg_lanes4,period_ns,7.299
alabaster_pcg_lanes4,power_mw,56.0124
alabaster_pcg_lanes4,setup_slack_ns,0.759338
alabaster_pcg_lanes4,synth_cells,43747
alabaster_pcg_lanes4,timed_endpoints,32745
alabaster_pcg_lanes4,wire_length_um,3.32705e+06
alabaster_pcg_lp,bench_cycles,68113
alabaster_pcg_lp,bench_first_beat_cycles,6400
alabaster_pcg_lp,bench_iteration_cycles,608
alabaster_pcg_lp,bench_lanes,3
alabaster_pcg_lp,bench_step_cycles,6463
alabaster_pcg_lp,cell_area_um2,858046
alabaster_pcg_lp,core_area_um2,2.54815e+06
alabaster_pcg_lp,die_area_um2,2.60423e+06
alabaster_pcg_lp,excepted_endpoints,1636
alabaster_pcg_lp,exceptions,12
alabaster_pcg_lp,hold_slack_ns,0.08235
alabaster_pcg_lp,iteration_margin_cycles,108
alabaster_pcg_lp,max_delays_ns,20.198
alabaster_pcg_lp,period_ns,7.299
alabaster_pcg_lp,power_mw,33.0044
alabaster_pcg_lp,setup_slack_ns,0.634921
alabaster_pcg_lp,synth_cells,40433
alabaster_pcg_lp,timed_endpoints,30287
alabaster_pcg_lp,wire_length_um,2.85438e+06
alabaster_pcg_metal,bench_cycles,68113
alabaster_pcg_metal,bench_first_beat_cycles,6400
alabaster_pcg_metal,bench_iteration_cycles,608
alabaster_pcg_metal,bench_lanes,3
alabaster_pcg_metal,bench_step_cycles,6463
alabaster_pcg_metal,cell_area_um2,856270
alabaster_pcg_metal,core_area_um2,2.54815e+06
alabaster_pcg_metal,die_area_um2,2.60423e+06
alabaster_pcg_metal,excepted_endpoints,1636
alabaster_pcg_metal,exceptions,12
alabaster_pcg_metal,hold_slack_ns,0.052882
alabaster_pcg_metal,iteration_margin_cycles,108
alabaster_pcg_metal,max_delays_ns,20.198
alabaster_pcg_metal,period_ns,7.299
alabaster_pcg_metal,power_mw,52.1577
alabaster_pcg_metal,setup_slack_ns,0.426713
alabaster_pcg_metal,synth_cells,40402
alabaster_pcg_metal,timed_endpoints,30255
alabaster_pcg_metal,wire_length_um,2.79855e+06
