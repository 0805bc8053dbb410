name,figure,value
peu,bench_cycles,35698
peu,bench_values_per_kcycle,8000
peu,cell_area_um2,6716.12
peu,core_area_um2,142229
peu,die_area_um2,150401
peu,excepted_endpoints,10337
peu,exceptions,13
peu,hold_slack_ns,0.003494
peu,max_delays_ns,0.943
peu,period_ns,0.943
peu,power_mw,345.86
peu,setup_slack_ns,0.008973
peu,synth_cells,20343
peu,throughput_gvalues_s,8.48356
peu,timed_endpoints,71789
peu,wire_length_um,556292
peu_lane,bench_cycles,35698
peu_lane,bench_values_per_kcycle,8000
peu_lane,cell_area_um2,2813.23
peu_lane,core_area_um2,12864.5
peu_lane,die_area_um2,13607.2
peu_lane,excepted_endpoints,0
peu_lane,exceptions,5
peu_lane,hold_slack_ns,0.012339
peu_lane,period_ns,0.943
peu_lane,power_mw,42.4938
peu_lane,setup_slack_ns,0.102852
peu_lane,synth_cells,16334
peu_lane,timed_endpoints,27579
peu_lane,wire_length_um,225040
peu_lane_rev02,bench_cycles,35665
peu_lane_rev02,bench_values_per_kcycle,8000
peu_lane_rev02,cell_area_um2,2824.66
peu_lane_rev02,core_area_um2,12864.5
peu_lane_rev02,die_area_um2,13607.2
peu_lane_rev02,excepted_endpoints,0
peu_lane_rev02,exceptions,6
peu_lane_rev02,hold_slack_ns,0.014387
peu_lane_rev02,period_ns,0.943
peu_lane_rev02,power_mw,42.5125
peu_lane_rev02,setup_slack_ns,0.117299
peu_lane_rev02,synth_cells,16334
peu_lane_rev02,timed_endpoints,23985
peu_lane_rev02,wire_length_um,213631
peu_rev02,bench_cycles,35665
peu_rev02,bench_values_per_kcycle,8000
peu_rev02,cell_area_um2,6785.02
peu_rev02,core_area_um2,142229
peu_rev02,die_area_um2,150401
peu_rev02,excepted_endpoints,530
peu_rev02,exceptions,14
peu_rev02,hold_slack_ns,0.007981
peu_rev02,max_delays_ns,0.943
peu_rev02,period_ns,0.943
peu_rev02,power_mw,345.999
peu_rev02,setup_slack_ns,0.024716
peu_rev02,synth_cells,20537
peu_rev02,throughput_gvalues_s,8.48356
peu_rev02,timed_endpoints,61940
peu_rev02,wire_length_um,538354
