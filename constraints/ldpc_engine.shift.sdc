# Engine, scan shift mode

# clock every level from the test clock, the partitions through the delay line
create_clock -name clk_test -period 5000 -waveform {0 2500} [get_ports clk_test]

# select the test clock for every register
set_case_analysis 1 [get_ports test_mode]

# Hold the test muxes on the delay line at their select pins, not at
# scan_en. With a constant enable, an ICG of this Liberty keeps only its
# falling arc from CLK to GCLK, so no rising edge would reach phases 1 to 4
# or a gated register.
set_case_analysis 1 [get_pins u_test_clock_unit/g_part*.u_test_mux/u_invert/A]
set_case_analysis 1 [get_pins u_test_clock_unit/g_part*.u_test_mux/u_mux/B2]

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# add margins and port delays
source constraints/ldpc_engine.margins.sdc
source constraints/ldpc_engine.test_ports.sdc

# Phase 4 rises between the falling edges of phase 0 at 2.5 and 7.5 ns at
# every corner, so the chains' return is captured at 7.5 ns. Move the setup
# check one cycle on, which leaves the hold check at 2.5 ns.
set_multicycle_path -setup 2 -through [get_pins u_part3/scan_out*]

# In shift every flop samples its scan input, so values crossing between
# levels on the functional pins are never captured. The scan flops keep a
# data-pin check that case analysis cannot turn off, and it would ask for a
# full phase step of hold buffers on these pins.
set level_inputs [get_pins {u_part*/rst_n u_part*/west_in_* u_part*/east_in_* u_part*/ctl_decode u_part*/ctl_shift u_part*/bist_en u_part*/bist_write u_part*/bist_read u_part*/bist_data u_part*/bist_addr*}]
set level_outputs [get_pins {u_part*/west_out_* u_part*/east_out_* u_part*/ctl_pass_count* u_part*/bist_fail*}]

# cut the functional pins into the partitions
set_false_path -through $level_inputs

# cut the functional pins out of the partitions
set_false_path -through $level_outputs

# scan_en changes only after two test cycles with clk_test held low, and the
# clock stays low for at least one more cycle after the change. It is bound
# to that cycle, without a hold check.

# bound scan_en to one test cycle
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en]

# drop the hold check of scan_en
set_false_path -hold -from [get_ports scan_en]
