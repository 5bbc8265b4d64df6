# Global routing. In the engine the connections that cross a partition are
# taken round it (flow/engine_route.tcl) before the first route and after
# each repair, and new cells are legalized with the engine's reach for
# buffers on long wires.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $build/4_1_cts.odb
release_scan_enable
set block [ord::get_db_block]
set_cell_choices

if {$level eq "ldpc_engine"} {
  source [file join [file dirname [info script]] engine_route.tcl]
  proc legalize {tag} {
    legalize_around $tag
  }
} else {
  proc legalize {tag} {
    detailed_placement
  }
}

# Take the tree's double-spacing rules off. With them the congested router
# dropped the rules one clock net at a time (GRT-0273), rerouting the block
# after each.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Hold from an input port into its first register. The port delays count
# from the registers' mean clock arrival, so a register clocked late misses
# hold from its port (run p21c: rst_n into pipeline_rst_n -39.1 ps at SS,
# its clock 76 ps after the mean; bist_en, ctl_decode and ctl_shift -6 to
# -12 ps), and repair_timing -hold left these endpoints in place. A delay
# cell goes on the register's own D pin, one a round, where the endpoint
# has min_setup ps of setup slack at SS.
proc mend_input_hold {margin min_setup} {
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    # Every timing query comes before the netlist changes: a path found
    # before is stale after.
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      if {[llength [get_ports -quiet $start]] > 0} {
        lappend found [list $start [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
    set chosen {}
    foreach entry $found {
      lassign $entry start end_name slack
      set end [get_pins $end_name]
      set setup_slack [get_property [lindex [find_timing_paths -path_delay max -to $end -scenes SS] 0] slack]
      if {$setup_slack < $min_setup} {
        puts [format "input hold: %s -> %s left at %.1f ps, setup slack %.1f ps" $start $end_name \
          $slack $setup_slack]
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $end] 0]
      lassign [[$iterm getInst] getLocation] x y
      lappend chosen [list $end_name [get_full_name [get_nets -of_objects $end]] $x $y]
      puts [format "input hold: %s -> %s at %.1f ps, setup slack %.1f ps: delay cell input_hold_%d" \
        $start $end_name $slack $setup_slack [expr {$count + [llength $chosen] - 1}]]
    }
    if {[llength $chosen] == 0} {
      break
    }
    # inserted before the incremental route opens, as repair does: a cell
    # inserted inside it made the legalizer's moves reroute without leave
    # to overflow (GRT-0232, then EST-0104)
    foreach entry $chosen {
      lassign $entry end_name net x y
      set name input_hold_$count
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net $net -load_pins [list $end_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
    route_incremental {
      legalize grt_input_hold
    }
    estimate_parasitics -global_routing
  }
  puts "FIGURE input_hold_cells $count"
}

routing_allowances
if {$level eq "ldpc_engine"} {
  puts "FIGURE grt scan_link_repeaters [repeat_scan_links 90.0]"
  with_hold_cells {
    puts "FIGURE grt scan_hold_cells [delay_crossings [scan_crossings] SI 40.0 scan_hold_]"
    puts "FIGURE grt data_hold_cells [delay_crossings [data_crossings] D 40.0 data_hold_ 100.0]"
  }
  puts "FIGURE grt released_scan_crossings [release_scan_crossings]"
  legalize grt_start
}

# Route with congestion allowed, so that a congested block is saved and can
# be read; flow/detail_route.tcl counts the overflow that is left. Each
# extra iteration against overflow takes one to four minutes here.
set congestion_report $build/reports/5_1_grt.congestion.rpt
# The router writes no report when nothing overflows, so a report left by
# an earlier run would be counted (run e35 gave the 8,352 overflows of run
# e30's report while its own route had none).
file delete -force $congestion_report
proc route_incremental {body} {
  global_route -start_incremental
  uplevel 1 $body
  global_route -end_incremental -allow_congestion
}
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_corners grt_routed

# Repair with the routed parasitics. The margins stand for what the global
# route's estimate misses against extracted wires: sign-off read the
# partition's worst link path 25 ps slower than the flow did, and 207 pins
# over the transition limit that this stage had repaired (run p17f).
repair_design -slew_margin 20 -cap_margin 10
route_incremental {
  legalize grt_design
}
estimate_parasitics -global_routing
# The engine's repair keeps the buffers already on a net. In run x55 it
# took the repeaters off the long wires from decision_egress to chain 32's
# and 33's entry latches, whose scan path the flow times in func, and left
# 1.18 ns of transition at a latch's D pin.
set setup_options {}
if {$level eq "ldpc_engine"} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -repair_tns 100 -setup_margin 25 {*}$setup_options
with_hold_cells {
  repair_timing -hold -hold_margin 10
  mend_input_hold 10 50
}
join_fences
route_incremental {
  legalize grt_timing
}
global_connect

# ASAP7 has no antenna rules and no diode cell, so the check is the whole
# repair. Called here, repair_antennas found no diode and left no global
# routes for the parasitics that follow.
check_antennas -report_file $build/reports/5_1_grt.antenna.rpt
check_placement -verbose

# overflow left by the last route, from its report
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $value
  }
  close $report
}
puts "FIGURE grt overflow $overflow"

estimate_parasitics -global_routing
report_corners grt
report_hold_cells grt
report_area grt
save_stage 5_1_grt
