# Partition, scan shift mode

# clock the partition from its phase of the test clock
create_clock -name clk_test -period 5000 -waveform {0 2500} [get_ports clk]
set part_clock clk_test

# select the test clock
set_case_analysis 1 [get_ports test_mode]

# shift the chains
set_case_analysis 1 [get_ports scan_en]

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 7 [all_outputs]

# add margins and port budgets
source constraints/ldpc_part.margins.sdc
source constraints/ldpc_part.ports.sdc
