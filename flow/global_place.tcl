# Global placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage $build/3_1_scan.odb
# Placement's repair reads the fitted wire values too: the platform's give
# about a fifth less capacitance than the partition's extraction (p20c).
layer_rc
set block [ord::get_db_block]

# same cell choices as synthesis, with the scan flops free to be sized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
unset_dont_use {SDFH*}
set_global_routing_layer_adjustment [setting min_routing_layer]-[setting max_routing_layer] 0.25

# The registers behind the link outputs stand beside their pins: placed by
# their fan-in, they were 40 to 100 um away and missed the port budget.
set held [place_port_registers [setting port_registers]]
# The engine holds its scan chains' lockup latches and return flops beside
# the partitions' scan pins.
set scan_ends [file join [file dirname [info script]] $level scan_ends.tcl]
if {[file exists $scan_ends]} {
  source $scan_ends
  set held [concat $held [hold_scan_ends]]
}

# place
set options [list -density [setting place_density]]
if {[setting timing_driven]} {
  lappend options -timing_driven
}
if {[setting routability_driven]} {
  lappend options -routability_driven
}
global_placement {*}$options
release_port_registers $held
release_fences

# Stitch the chains again from the placed flops, so that each chain's ends
# lie beside the scan pins
restitch_chains $build/scan/chains.txt
if {[file exists $scan_ends]} {
  order_top_segments $build/scan/chains.txt
}

# release the control trees built at the scan stage
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# Buffer the ports, so that the abstract views show one buffer's load on
# each input and one cell's drive on each output. BUFx2 was too weak for the
# long link inputs.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_R

# split the tie cells and repair slew, load and fanout
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
estimate_parasitics -placement

# Repair leaves nets that case analysis holds alone, so the mode pins' case
# analysis is lifted while slew and load are repaired.
foreach {port value} [setting held_ports] {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach {port value} [setting held_ports] {
  set_case_analysis $value [get_ports $port]
}
if {[setting repair_timing]} {
  repair_timing -setup -skip_pin_swap -max_passes 4
}

# legalize, and tie the new cells to the supplies
if {[llength [setting max_displacement]] > 0} {
  detailed_placement -max_displacement [setting max_displacement]
} else {
  detailed_placement
}
global_connect
check_placement -verbose
estimate_parasitics -placement

# every endpoint constrained, every supply pin on the grid
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  > $build/reports/place.check_setup.rpt
if {[file size $build/reports/place.check_setup.rpt] > 0} {
  puts [read [open $build/reports/place.check_setup.rpt]]
  error "Constraints leave endpoints unchecked, see $build/reports/place.check_setup.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

# The flow SDC's derates are set here again, so the report is at 5% OCV
# whatever the SDC holds.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_setup place

# scan flops and clock gates in the timed netlist
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match ICG* $name]} {
    incr clock_gates
  }
}
puts "FIGURE place scan_flops $scan_flops clock_gates $clock_gates"

report_area place
save_stage 3_2_place
