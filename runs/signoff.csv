name,figure,value
ldpc_part,bench_cycles_per_position,116
ldpc_part,cell_area_um2,13204.2
ldpc_part,core_area_um2,35049.2
ldpc_part,die_area_um2,35458.6
ldpc_part,excepted_endpoints,0
ldpc_part,exceptions,6
ldpc_part,hold_slack_ns,-0.032045
ldpc_part,period_ns,0.8889
ldpc_part,power_mw,144.787
ldpc_part,setup_slack_ns,-0.126331
ldpc_part,synth_cells,83344
ldpc_part,timed_endpoints,87624
ldpc_part,wire_length_um,1.2105e+06
