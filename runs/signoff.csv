name,figure,value
rar_part,bench_cycles,20020
rar_part,bench_echo_from_ns,4987
rar_part,bench_echo_rate_58_milli,1602
rar_part,bench_echo_rate_milli,1753
rar_part,bench_echo_to_ns,141391
rar_part,cell_area_um2,405767
rar_part,core_area_um2,1.02709e+06
rar_part,die_area_um2,1.07091e+06
rar_part,excepted_endpoints,6696
rar_part,exceptions,12
rar_part,hold_slack_ns,0.042309
rar_part,max_delays_ns,7.299
rar_part,period_ns,7.299
rar_part,power_mw,71.7476
rar_part,setup_slack_ns,-0.5
rar_part,synth_cells,17499
rar_part,timed_endpoints,30333
rar_part,wire_length_um,1.14941e+06
rar_top,bench_cycles,20020
rar_top,bench_echo_from_ns,4987
rar_top,bench_echo_rate_58_milli,1602
rar_top,bench_echo_rate_milli,1753
rar_top,bench_echo_to_ns,141391
rar_top,cell_area_um2,365658
rar_top,core_area_um2,4.86428e+06
rar_top,die_area_um2,5.05477e+06
rar_top,excepted_endpoints,1156
rar_top,exceptions,11
rar_top,hold_slack_ns,0.078634
rar_top,max_delays_ns,7.299
rar_top,period_ns,7.299
rar_top,power_mw,322.028
rar_top,setup_slack_ns,-0.760004
rar_top,synth_cells,17944
rar_top,timed_endpoints,18586
rar_top,wire_length_um,1.61503e+06
