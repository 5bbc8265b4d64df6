# Engine, scan capture mode

# clock every level on one edge of the test clock
create_clock -name clk_test -period 5000 -waveform {0 2500} [get_ports clk_test]

# select the test clock for every register
set_case_analysis 1 [get_ports test_mode]

# capture with the delay line bypassed
set_case_analysis 0 [get_ports scan_en]

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# add margins and port delays
source constraints/ldpc_engine.margins.sdc
source constraints/ldpc_engine.test_ports.sdc
