name,figure,value
limestone-func,bench_frame_from_ns,8811
limestone-func,bench_frame_to_ns,159118
limestone-func,bench_row_overhead_cycles,0
limestone-func,bench_shift_from_ns,32085
limestone-func,bench_shift_to_ns,44085
limestone-func,cell_area_um2,1.43927e+06
limestone-func,core_area_um2,5.14317e+06
limestone-func,die_area_um2,5.28412e+06
limestone-func,excepted_endpoints,11930
limestone-func,exceptions,12
limestone-func,hold_slack_ns,-0.259637
limestone-func,max_delays_ns,37.518
limestone-func,period_ns,7.518
limestone-func,power_mw,172.726
limestone-func,setup_slack_ns,-0.78692
limestone-func,synth_cells,145307
limestone-func,timed_endpoints,63210
limestone-func,wire_length_um,5.77107e+06
