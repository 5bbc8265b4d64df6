# Partition, functional mode

# clock the partition from the core clock
create_clock -name clk_core -period 888.9 -waveform {0 444.45} [get_ports clk]
set part_clock clk_core

# Sign-off holds the mode pins low in func. The flow leaves them free, so
# that the scan paths get hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # switch test mode off
  set_case_analysis 0 [get_ports test_mode]

  # switch scan enable off
  set_case_analysis 0 [get_ports scan_en]
}

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 7 [all_outputs]

# add margins and port budgets
source constraints/ldpc_part.margins.sdc
source constraints/ldpc_part.ports.sdc
