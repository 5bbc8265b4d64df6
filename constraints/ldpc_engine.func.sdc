# Engine, functional mode

# clock the datapath, the partitions and the core side of the registers
create_clock -name clk_core -period 888.9 -waveform {0 444.45} [get_ports clk_core]

# clock the AHB-Lite slave
create_clock -name clk_fabric -period 2500 -waveform {0 1250} [get_ports clk_fabric]

# switch test mode off
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low in func. The flow leaves it free, so that the
# scan paths get hold repair along with the functional ones, and bounds it
# to one test cycle as shift does, because the tester changes it only while
# the clocks are held.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # switch scan enable off
  set_case_analysis 0 [get_ports scan_en]
} else {
  # bound scan_en to one test cycle
  set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en]

  # Scan data enters only in shift, so the flow bounds it to one test cycle
  # too. Sign-off times it in shift.
  set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in*]
}

# The test clock pin is held low outside the test modes, and the clock
# multiplexers switch only while it is low.
set_case_analysis 0 [get_ports clk_test]

# The delay line's clock gate opens only in shift. With the test clock held,
# its enable has no clock to be timed against, so it is held closed as well.
set_case_analysis 0 [get_pins u_test_clock_unit/u_line_gate/u_icg/ENA]

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# add margins, and count port delays from the mean clock arrival
source constraints/ldpc_engine.margins.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# time the LLR stream on the west edge
set llr_inputs [get_ports {llr_valid llr_last llr_data*}]
set_input_delay {*}$core_outside -max 355 $llr_inputs
set_input_delay {*}$core_outside -min 0 $llr_inputs
set_output_delay {*}$core_outside -max 445 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports llr_ready]

# time the decision stream on the east edge
set_input_delay {*}$core_outside -max 355 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_last dec_data*}]
set_output_delay {*}$core_outside -max 445 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# time the AHB-Lite port on the north edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# time the scan inputs on the south edge
set_input_delay {*}$core_outside -max 355 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]

# scan_out leaves from registers on the falling edge of the core clock, so it
# gets a quarter cycle outside instead of the streams' half.
set_output_delay {*}$core_outside -max 222 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# The mode pins are static while the clocks run. Sign-off holds them by case
# analysis, and the flow times them with nothing outside.
set mode_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 0 $mode_inputs
set_input_delay {*}$core_outside -min 0 $mode_inputs

# Both resets are asynchronous and reach the logic through two-flop
# synchronizers in each clock domain.
set resets [get_ports {rst_core_n rst_fabric_n}]

# Give the resets an arrival at the clock edge itself, so that the bound
# below applies. Counted from a register's clock arrival, as the streams'
# budgets are, the bound lost the whole tree latency (the engine's clock
# tree run e19 left 29 ps of the 888.9).
set_input_delay -clock clk_core -max 0 $resets
set_input_delay -clock clk_core -min 0 $resets

# bound the resets to one core cycle
set_max_delay -ignore_clock_latency 888.9 -from $resets

# drop the hold check of the resets
set_false_path -hold -from $resets

# The register handshake crosses between the core and fabric clocks through
# two-flop synchronizers, and its address, data and read data are held while
# the synchronized request or acknowledge is seen. Every path between the two
# clocks is bounded to one core cycle, without a hold check. The bound is set
# between the clocks, because a scan chain may join the two domains as well.

# bound fabric to core
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# drop the hold check from fabric to core
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# bound core to fabric
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# drop the hold check from core to fabric
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
