# Flow settings of the partition, loaded with the engine's by flow/settings.tcl
namespace eval ldpc_part {
  # floorplan
  variable utilization 0.53
  variable utilization_tolerance 0.02
  variable repair_allowance 0.03
  variable aspect_ratio 1.3
  variable aspect_tolerance 0.1
  variable width_step 1.728
  variable height_step 8.64
  variable core_margin 0.54

  # macros
  variable macro_orientations {R0 MY}
  variable macro_halo 1.08
  variable link_strip 6.912
  variable macro_gap 1.728
  # between the posterior and FIFO columns, and between posterior memories
  variable macro_channel 9.936
  variable post_gap 6.48

  # pins
  variable link_layers {M4 M6}
  variable service_layer M5
  variable link_ceiling 125.0
  variable link_pitch 0.192
  variable service_pitch 0.288

  # power grid
  variable pin_layer M6
  variable macro_strap_layers {M5 M6}

  # routing
  variable min_routing_layer M2
  variable max_routing_layer M6

  # scan
  variable max_chain_flops 1000
  variable chain_balance 0.05
  variable tree_min_fanout 256
  variable tree_leaf_fanout 24
  variable tree_branch_fanout 16

  # placement
  variable place_density 0.62
  variable timing_driven 1
  variable routability_driven 0
  variable port_registers {west_out_* east_out_*}
  variable repair_timing 1
  variable held_ports {}
  variable max_displacement {}
}
