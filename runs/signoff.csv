name,figure,value
rar_part,bench_cycles,19987
rar_part,bench_echo_from_ns,4987
rar_part,bench_echo_rate_58_milli,1602
rar_part,bench_echo_rate_milli,1756
rar_part,bench_echo_to_ns,141165
rar_part,cell_area_um2,401646
rar_part,core_area_um2,1.02709e+06
rar_part,die_area_um2,1.07091e+06
rar_part,excepted_endpoints,6694
rar_part,exceptions,12
rar_part,hold_slack_ns,0.032772
rar_part,max_delays_ns,7.299
rar_part,period_ns,7.299
rar_part,power_mw,76.5658
rar_part,setup_slack_ns,0.283599
rar_part,synth_cells,17508
rar_part,timed_endpoints,30332
rar_part,wire_length_um,1.11095e+06
rar_top,bench_cycles,19987
rar_top,bench_echo_from_ns,4987
rar_top,bench_echo_rate_58_milli,1602
rar_top,bench_echo_rate_milli,1756
rar_top,bench_echo_to_ns,141165
rar_top,cell_area_um2,365295
rar_top,core_area_um2,4.86428e+06
rar_top,die_area_um2,5.05477e+06
rar_top,excepted_endpoints,1186
rar_top,exceptions,11
rar_top,hold_slack_ns,0.079397
rar_top,max_delays_ns,7.299
rar_top,period_ns,7.299
rar_top,power_mw,342.85
rar_top,setup_slack_ns,0.056007
rar_top,synth_cells,18748
rar_top,timed_endpoints,19081
rar_top,wire_length_um,1.62961e+06
