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
rar_top,synth_cells,17944
