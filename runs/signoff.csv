name,figure,value
limestone-func,bench_frame_from_ns,8811
limestone-func,bench_frame_to_ns,151352
limestone-func,bench_row_overhead_cycles,0
limestone-func,bench_shift_from_ns,32085
limestone-func,bench_shift_to_ns,44085
limestone-func,cell_area_um2,1.48703e+06
limestone-func,core_area_um2,5.14317e+06
limestone-func,die_area_um2,5.28412e+06
limestone-func,excepted_endpoints,28246
limestone-func,exceptions,10
limestone-func,hold_slack_ns,0.048853
limestone-func,max_delays_ns,37.518
limestone-func,period_ns,7.518
limestone-func,power_mw,175.428
limestone-func,setup_slack_ns,0.123434
limestone-func,synth_cells,146279
limestone-func,timed_endpoints,84440
limestone-func,wire_length_um,5.95344e+06
limestone-shift,bench_frame_from_ns,8811
limestone-shift,bench_frame_to_ns,151352
limestone-shift,bench_row_overhead_cycles,0
limestone-shift,bench_shift_from_ns,32085
limestone-shift,bench_shift_to_ns,44085
limestone-shift,cell_area_um2,1.48703e+06
limestone-shift,core_area_um2,5.14317e+06
limestone-shift,die_area_um2,5.28412e+06
limestone-shift,excepted_endpoints,28246
limestone-shift,exceptions,10
limestone-shift,hold_slack_ns,0.048853
limestone-shift,max_delays_ns,37.518
limestone-shift,period_ns,7.518
limestone-shift,power_mw,54.7284
limestone-shift,setup_slack_ns,0.123434
limestone-shift,synth_cells,146279
limestone-shift,timed_endpoints,84440
limestone-shift,wire_length_um,5.95344e+06
