# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]

load_corners $build/3_2_place.odb 0
set block [ord::get_db_block]
set_cell_choices

# Find each memory's clock pins and the registers that drive its inputs,
# and take the memories off the clock, so that the tree balances the
# registers alone. The tree builder otherwise gives them a macro tree of
# their own, which is not balanced against the registers.
lassign [collect_macro_clocks $macro_masters($level)] macro_pins macro_drivers
detach_macro_clocks $macro_pins
puts "FIGURE cts macros [dict size $macro_pins]"

# build the register tree
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max

# The ungated tree: the port's net and every net behind a clock buffer
set tree_nets [collect_tree_nets [[$block findBTerm clk] getNet]]
puts "Clock tree nets: [dict size $tree_nets]"

# The memories' clock pins are fed about 50 ps ahead of the registers that
# drive them, which takes most of their 50 ps input hold time. Each memory
# gets a branch of its own from the tree net whose arrival, with the
# branch, best meets that target (flow/macro_clock.tcl).
tap_macro_clocks $macro_pins $macro_drivers $tree_nets 50.0
report_macro_offsets cts_tree $macro_pins $macro_drivers

# Read the SDC again now that the tree exists, so that the port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
release_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

# Registers at the end of a long leaf wire get a clock buffer of their own
# (flow/macro_clock.tcl). On the tree of run p17c 42 clock pins saw more
# than 50 ps at SS, nearly all link port registers beside their pins (up to
# 97 ps), and sign-off read 102 ps against its 60 ps limit at 32 of them
# (run p17f).
puts "FIGURE cts slow_leaf_buffers [buffer_slow_clock_pins 50.0 clkbuf_slow_ clknet_slow_]"
estimate_parasitics -placement

# Clock gates whose port registers arrive far from the mean of all port
# registers are fed from another tree net (flow/macro_clock.tcl). The goal
# leaves room within sign-off's 5% of the period (44.4 ps) for the
# registers' spread behind each gate.
puts "FIGURE cts port_gate_taps [tap_port_clock_gates $tree_nets 12.0]"
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_timing -setup -repair_tns 100
with_hold_cells {
  repair_timing -hold -hold_margin 10
}
join_fences

# legalize, and tie the new cells to the supplies
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_corners cts
report_macro_offsets cts $macro_pins $macro_drivers
report_port_clock_spread cts [port_register_clock_pins]
report_hold_cells cts
report_area cts
save_stage 4_1_cts
