name,figure,value
peu,bench_cycles,35556
peu,bench_values_per_kcycle,8000
peu,cell_area_um2,6785.02
peu,core_area_um2,142229
peu,die_area_um2,150401
peu,excepted_endpoints,530
peu,exceptions,14
peu,hold_slack_ns,0.00798
peu,max_delays_ns,0.943
peu,period_ns,0.943
peu,power_mw,345.692
peu,setup_slack_ns,0.024716
peu,synth_cells,20368
peu,throughput_gvalues_s,8.48356
peu,timed_endpoints,61940
peu,wire_length_um,538340
peu_lane,bench_cycles,35556
peu_lane,bench_values_per_kcycle,8000
peu_lane,cell_area_um2,2824.66
peu_lane,core_area_um2,12864.5
peu_lane,die_area_um2,13607.2
peu_lane,excepted_endpoints,0
peu_lane,exceptions,6
peu_lane,hold_slack_ns,0.014387
peu_lane,period_ns,0.943
peu_lane,power_mw,42.4519
peu_lane,setup_slack_ns,0.117299
peu_lane,synth_cells,16389
peu_lane,timed_endpoints,23985
peu_lane,wire_length_um,213614
