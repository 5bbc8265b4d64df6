name,figure,value
ldpc_engine,bench_cycles_per_position,116
ldpc_engine,cell_area_um2,4369.25
ldpc_engine,core_area_um2,228349
ldpc_engine,die_area_um2,229562
ldpc_engine,excepted_endpoints,13902
ldpc_engine,exceptions,20
ldpc_engine,hold_slack_ns,-0.150175
ldpc_engine,max_delays_ns,5.8889
ldpc_engine,multicycles,2
ldpc_engine,period_ns,0.8889
ldpc_engine,power_mw,610.196
ldpc_engine,setup_slack_ns,-0.568484
ldpc_engine,synth_cells,25055
ldpc_engine,timed_endpoints,33098
ldpc_engine,wire_length_um,778859
ldpc_part,bench_cycles_per_position,116
ldpc_part,cell_area_um2,13354.2
ldpc_part,core_area_um2,35049.2
ldpc_part,die_area_um2,35458.6
ldpc_part,excepted_endpoints,0
ldpc_part,exceptions,6
ldpc_part,hold_slack_ns,0.004034
ldpc_part,period_ns,0.8889
ldpc_part,power_mw,145.114
ldpc_part,setup_slack_ns,0.003084
ldpc_part,synth_cells,83344
ldpc_part,timed_endpoints,87624
ldpc_part,wire_length_um,1.21264e+06
