# Engine margins

# add clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their own delays get twice the
# derate of the characterized cells. The partitions have all three corners.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# The partitions' timing views carry no transition limit on their pins, so
# the cells' own limit is set on the whole design, and wires across the
# engine to them get repeaters.
set_max_transition 320 [current_design]
