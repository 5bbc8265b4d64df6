# Engine ports on the test clock

# count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival clk_test]

# The tester drives and strobes every pin against clk_test. A quarter of the
# test cycle is left outside, so that scan_out, launched on the falling edge,
# still has a quarter cycle to reach its pin.
set test_inputs [get_ports {llr_valid llr_last llr_data* dec_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready rst_core_n rst_fabric_n scan_in*}]
set_input_delay {*}$test_outside -max 1250 $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs
set_output_delay {*}$test_outside -max 1250 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]

# give the mode pins a delay too; case analysis holds test_mode
set mode_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$test_outside -max 1250 $mode_inputs
set_input_delay {*}$test_outside -min 0 $mode_inputs
