name,figure,value
str_lane,bench_cycles,550583
str_lane,bench_loop_cycles,19006
str_lane,bench_symbols_per_mcycle,604.8
str_lane,cell_area_um2,613133
str_lane,core_area_um2,2.3625e+06
str_lane,die_area_um2,2.43555e+06
str_lane,excepted_endpoints,0
str_lane,exceptions,1
str_lane,hold_slack_ns,0.04331
str_lane,period_ns,8.68056
str_lane,power_mw,33.0139
str_lane,setup_slack_ns,1.25778
str_lane,synth_cells,39310
str_lane,timed_endpoints,25122
str_lane,wire_length_um,1.9189e+06
