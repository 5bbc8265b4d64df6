# Partition port budgets

# count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks $part_clock] period]
set outside [at_mean_arrival $part_clock]

# Coupled messages cross the boundary inside a pipeline stage. The sender
# has 28% of the cycle from its clock to the pin, the channel 6%, and the
# receiver the rest, so an input waits 34% and an output leaves 72% outside.
set link_inputs [get_ports {west_in_* east_in_*}]
set_input_delay {*}$outside -max [expr {0.34 * $period}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

set link_outputs [get_ports {west_out_* east_out_*}]
set_output_delay {*}$outside -max [expr {0.72 * $period}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# time slot control, memory test and reset
set service_inputs [get_ports {rst_n ctl_decode ctl_shift bist_en bist_write bist_read bist_data bist_addr*}]
set_input_delay {*}$outside -max [expr {0.63 * $period}] $service_inputs
set_input_delay {*}$outside -min 0 $service_inputs

set service_outputs [get_ports {ctl_pass_count* bist_fail*}]
set_output_delay {*}$outside -max [expr {0.63 * $period}] $service_outputs
set_output_delay {*}$outside -min 0 $service_outputs

# time the scan inputs
set_input_delay {*}$outside -max [expr {0.63 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# The engine captures the last partition's scan_out on the falling edge of
# its phase 0 clock, so scan_out leaves three quarters of the cycle outside.
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The mode pins are static while the clock runs. Sign-off holds them by case
# analysis, and the flow times them with 30% outside.
set mode_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $mode_inputs
set_input_delay {*}$outside -min 0 $mode_inputs
