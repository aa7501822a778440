name,figure,value
rar_part,bench_cycles,19987
rar_part,bench_echo_from_ns,4987
rar_part,bench_echo_rate_58_milli,1602
rar_part,bench_echo_rate_milli,1756
rar_part,bench_echo_to_ns,141165
rar_part,cell_area_um2,400839
rar_part,core_area_um2,1.02709e+06
rar_part,die_area_um2,1.07091e+06
rar_part,excepted_endpoints,6694
rar_part,exceptions,12
rar_part,hold_slack_ns,-0.059456
rar_part,max_delays_ns,7.299
rar_part,period_ns,7.299
rar_part,power_mw,76.5576
rar_part,setup_slack_ns,0.124377
rar_part,synth_cells,17499
rar_part,timed_endpoints,30332
rar_part,wire_length_um,1.10671e+06
rar_top,bench_cycles,19987
rar_top,bench_echo_from_ns,4987
rar_top,bench_echo_rate_58_milli,1602
rar_top,bench_echo_rate_milli,1756
rar_top,bench_echo_to_ns,141165
rar_top,cell_area_um2,365611
rar_top,core_area_um2,4.88752e+06
rar_top,die_area_um2,5.07847e+06
rar_top,excepted_endpoints,1204
rar_top,exceptions,11
rar_top,hold_slack_ns,0.080728
rar_top,max_delays_ns,7.299
rar_top,period_ns,7.299
rar_top,power_mw,342.795
rar_top,setup_slack_ns,-0.074603
rar_top,synth_cells,18728
rar_top,timed_endpoints,19090
rar_top,wire_length_um,1.61443e+06
