name,figure,value
rar_part,bench_cycles,19987
rar_part,bench_echo_from_ns,4987
rar_part,bench_echo_rate_58_milli,1602
rar_part,bench_echo_rate_milli,1756
rar_part,bench_echo_to_ns,141165
rar_part,cell_area_um2,381336
rar_part,cell_energy_nj,3701.88
rar_part,core_area_um2,1.02337e+06
rar_part,die_area_um2,1.06711e+06
rar_part,excepted_endpoints,6692
rar_part,exceptions,12
rar_part,hold_slack_ns,0.059428
rar_part,macro_energy_nj,2712.72
rar_part,max_delays_ns,7.299
rar_part,period_ns,7.299
rar_part,power_mw,47.1045
rar_part,setup_slack_ns,0.190492
rar_part,synth_cells,17415
rar_part,timed_endpoints,30331
rar_part,wire_length_um,1.05926e+06
rar_top,bench_cycles,19987
rar_top,bench_echo_from_ns,4987
rar_top,bench_echo_rate_58_milli,1602
rar_top,bench_echo_rate_milli,1756
rar_top,bench_echo_to_ns,141165
rar_top,cell_area_um2,351017
rar_top,cell_energy_nj,2336.6
rar_top,core_area_um2,4.84879e+06
rar_top,die_area_um2,5.03898e+06
rar_top,excepted_endpoints,1190
rar_top,exceptions,11
rar_top,hold_slack_ns,0.066983
rar_top,max_delays_ns,7.299
rar_top,period_ns,7.299
rar_top,power_mw,205.577
rar_top,setup_slack_ns,0.056191
rar_top,synth_cells,15086
rar_top,timed_endpoints,18915
rar_top,wire_length_um,1.56621e+06
