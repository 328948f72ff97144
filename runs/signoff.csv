name,figure,value
str_lane,bench_cycles,550583
str_lane,bench_loop_cycles,19006
str_lane,bench_symbols_per_mcycle,604.8
str_lane,cell_area_um2,609268
str_lane,core_area_um2,2.3625e+06
str_lane,die_area_um2,2.43555e+06
str_lane,excepted_endpoints,0
str_lane,exceptions,1
str_lane,hold_slack_ns,0.096389
str_lane,period_ns,8.68056
str_lane,power_mw,33.3122
str_lane,setup_slack_ns,1.13439
str_lane,synth_cells,39220
str_lane,timed_endpoints,25059
str_lane,wire_length_um,1.92066e+06
str_lane_count,bench_cycles,550583
str_lane_count,bench_loop_cycles,19006
str_lane_count,bench_symbols_per_mcycle,604.8
str_lane_count,cell_area_um2,578717
str_lane_count,core_area_um2,2.3625e+06
str_lane_count,die_area_um2,2.43555e+06
str_lane_count,excepted_endpoints,0
str_lane_count,exceptions,1
str_lane_count,hold_slack_ns,0.116147
str_lane_count,period_ns,8.68056
str_lane_count,power_mw,19.5365
str_lane_count,setup_slack_ns,0.672792
str_lane_count,synth_cells,35294
str_lane_count,timed_endpoints,25215
str_lane_count,wire_length_um,1.78958e+06
str_lane_lp,bench_cycles,550583
str_lane_lp,bench_loop_cycles,19006
str_lane_lp,bench_symbols_per_mcycle,604.8
str_lane_lp,cell_area_um2,576408
str_lane_lp,core_area_um2,2.3625e+06
str_lane_lp,die_area_um2,2.43555e+06
str_lane_lp,excepted_endpoints,0
str_lane_lp,exceptions,1
str_lane_lp,hold_slack_ns,0.069629
str_lane_lp,period_ns,8.68056
str_lane_lp,power_mw,19.5016
str_lane_lp,setup_slack_ns,0.390616
str_lane_lp,synth_cells,35363
str_lane_lp,timed_endpoints,25197
str_lane_lp,wire_length_um,1.77443e+06
str_lane_repair,bench_cycles,550583
str_lane_repair,bench_loop_cycles,19006
str_lane_repair,bench_symbols_per_mcycle,604.8
str_lane_repair,cell_area_um2,577698
str_lane_repair,core_area_um2,2.3625e+06
str_lane_repair,die_area_um2,2.43555e+06
str_lane_repair,excepted_endpoints,0
str_lane_repair,exceptions,1
str_lane_repair,hold_slack_ns,0.078923
str_lane_repair,period_ns,8.68056
str_lane_repair,power_mw,19.6211
str_lane_repair,setup_slack_ns,0.906809
str_lane_repair,synth_cells,35428
str_lane_repair,timed_endpoints,25197
str_lane_repair,wire_length_um,1.78764e+06
str_top,bench_cycles,550583
str_top,bench_loop_cycles,19006
str_top,bench_symbols_per_mcycle,604.8
str_top,cell_area_um2,227350
str_top,core_area_um2,1.18397e+07
str_top,die_area_um2,1.19445e+07
str_top,excepted_endpoints,1078
str_top,exceptions,24
str_top,hold_slack_ns,0.095808
str_top,max_delays_ns,8
str_top,period_ns,8.68056
str_top,power_mw,142.802
str_top,setup_slack_ns,0.240357
str_top,synth_cells,5354
str_top,timed_endpoints,14234
str_top,wire_length_um,956149
str_top_count,bench_cycles,550583
str_top_count,bench_loop_cycles,19006
str_top_count,bench_symbols_per_mcycle,604.8
str_top_count,cell_area_um2,241125
str_top_count,core_area_um2,1.18397e+07
str_top_count,die_area_um2,1.19445e+07
str_top_count,excepted_endpoints,1094
str_top_count,exceptions,24
str_top_count,hold_slack_ns,0.09369
str_top_count,max_delays_ns,8
str_top_count,period_ns,8.68056
str_top_count,power_mw,88.6657
str_top_count,setup_slack_ns,0.727139
str_top_count,synth_cells,5945
str_top_count,timed_endpoints,14876
str_top_count,wire_length_um,1.05259e+06
str_top_eco,bench_cycles,550583
str_top_eco,bench_loop_cycles,19006
str_top_eco,bench_symbols_per_mcycle,604.8
str_top_eco,cell_area_um2,241050
str_top_eco,core_area_um2,1.18397e+07
str_top_eco,die_area_um2,1.19445e+07
str_top_eco,excepted_endpoints,1094
str_top_eco,exceptions,24
str_top_eco,hold_slack_ns,0.092817
str_top_eco,max_delays_ns,8
str_top_eco,period_ns,8.68056
str_top_eco,power_mw,143.77
str_top_eco,setup_slack_ns,0.726918
str_top_eco,synth_cells,5881
str_top_eco,timed_endpoints,14876
str_top_eco,wire_length_um,1.0523e+06
str_top_lp,bench_cycles,550583
str_top_lp,bench_loop_cycles,19006
str_top_lp,bench_symbols_per_mcycle,604.8
str_top_lp,cell_area_um2,241050
str_top_lp,core_area_um2,1.18397e+07
str_top_lp,die_area_um2,1.19445e+07
str_top_lp,excepted_endpoints,1094
str_top_lp,exceptions,24
str_top_lp,hold_slack_ns,0.092817
str_top_lp,max_delays_ns,8
str_top_lp,period_ns,8.68056
str_top_lp,power_mw,88.5288
str_top_lp,setup_slack_ns,0.726918
str_top_lp,synth_cells,5881
str_top_lp,timed_endpoints,14876
str_top_lp,wire_length_um,1.0523e+06
str_top_repair,bench_cycles,550583
str_top_repair,bench_loop_cycles,19006
str_top_repair,bench_symbols_per_mcycle,604.8
str_top_repair,cell_area_um2,241125
str_top_repair,core_area_um2,1.18397e+07
str_top_repair,die_area_um2,1.19445e+07
str_top_repair,excepted_endpoints,1094
str_top_repair,exceptions,24
str_top_repair,hold_slack_ns,0.09332
str_top_repair,max_delays_ns,8
str_top_repair,period_ns,8.68056
str_top_repair,power_mw,89.0073
str_top_repair,setup_slack_ns,0.727139
str_top_repair,synth_cells,5945
str_top_repair,timed_endpoints,14876
str_top_repair,wire_length_um,1.05259e+06
