name,figure,value
limestone-func,bench_frame_from_ns,8811
limestone-func,bench_frame_to_ns,159118
limestone-func,bench_row_overhead_cycles,0
limestone-func,bench_shift_from_ns,32085
limestone-func,bench_shift_to_ns,44085
limestone-func,cell_area_um2,1.47456e+06
limestone-func,core_area_um2,5.14317e+06
limestone-func,die_area_um2,5.28412e+06
limestone-func,excepted_endpoints,12450
limestone-func,exceptions,12
limestone-func,hold_slack_ns,0.050844
limestone-func,max_delays_ns,37.518
limestone-func,period_ns,7.518
limestone-func,power_mw,172.36
limestone-func,setup_slack_ns,0.015177
limestone-func,synth_cells,145668
limestone-func,timed_endpoints,63396
limestone-func,wire_length_um,6.01053e+06
