# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $build/3_2_place.odb 0
set block [ord::get_db_block]
set_cell_choices

# Late clock arrival at a pin at SS, in ps
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean clock arrival at a memory's clock pins
proc macro_arrival {macro} {
  global macro_pins
  return [mean [lmap pin [dict get $macro_pins $macro] {pin_arrival $pin}]]
}

# Each memory's clock arrival against the mean of the registers in the
# fan-in of its inputs
proc report_macro_offsets {tag} {
  global macro_pins macro_drivers
  sta::worst_slack -max
  set offsets {}
  foreach macro [lsort [dict keys $macro_pins]] {
    set arrival [macro_arrival $macro]
    set drivers [mean [lmap pin [dict get $macro_drivers $macro] {pin_arrival $pin}]]
    lappend offsets [expr {$arrival - $drivers}]
    puts [format "%-50s clock %7.1f ps  registers %7.1f ps  offset %6.1f ps" $macro $arrival $drivers \
      [expr {$arrival - $drivers}]]
  }
  puts [format "FIGURE %s macro_offset_ps min %.1f mean %.1f max %.1f" $tag \
    [tcl::mathfunc::min {*}$offsets] [mean $offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Find each memory's clock pins and the registers that drive its inputs
set macro_pins [dict create]
set macro_drivers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach pin $inputs {
    if {[sta::is_clock $pin]} {
      dict lappend macro_pins $name $pin
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {![sta::is_clock $pin] || [$pin is_top_level_port]} {
      continue
    }
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend drivers $pin
    }
  }
  dict set macro_drivers $name $drivers
}

# Take the memories off the clock, so that the tree balances the registers
# alone. The tree builder otherwise gives them a macro tree of their own,
# which is not balanced against the registers.
dict for {macro pins} $macro_pins {
  foreach pin $pins {
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "FIGURE cts macros [dict size $macro_pins]"

# build the register tree
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max

# Collect the ungated tree: the port's net and every net behind a clock
# buffer, each with its late arrival at SS and its pin locations.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set arrival 0.0
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set arrival [pin_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
    set box [$iterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  dict set tree_nets [$net getName] [list $arrival $points]
}
puts "Clock tree nets: [dict size $tree_nets]"

# The memories' clock pins are fed about 50 ps ahead of the registers that
# drive them, which takes most of their 50 ps input hold time. Each memory
# gets a branch of its own from the tree net whose arrival, with the
# branch, best meets that target. A branch is a small buffer at the tapped
# net, so that the tree sees one pin, and a large one beside the memory,
# since each clock pin loads 25 fF.
set lead 50.0
set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_taps [dict create]
set index 0
foreach macro [lsort [dict keys $macro_pins]] {
  set inst [$block findInst $macro]
  set pins [dict get $macro_pins $macro]
  set iterm [$inst findITerm [get_property [lindex $pins 0] lib_pin_name]]
  set box [$inst getBBox]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  if {abs([$box xMin] - $pin_x) < abs([$box xMax] - $pin_x)} {
    set buffer_x [expr {[$box xMin] - [um_block 3.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + [um_block 1.0]}]
  }

  # drive the pins from beside the memory
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set branch [odb::dbNet_create $block clknet_macro_$index]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach pin $pins {
    [$inst findITerm [get_property $pin lib_pin_name]] connect $branch
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED

  # feed that buffer from the tap
  set tap [odb::dbInst_create $block $tap_master clkbuf_macro_tap_$index]
  set feed [odb::dbNet_create $block clknet_macro_feed_$index]
  $feed setSigType CLOCK
  [$tap findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  dict set macro_taps $macro [list $tap "" 0.0 [list $buffer_x $pin_y]]
  incr index
}

# Tap in three rounds: first with an estimate of the branch delay, then
# twice with the delay measured on the memory's own branch. Near taps are
# preferred, since a long feed slows the branch and its slew.
set branch_delay 75.0
set wire_ps_per_um 0.3
set reach_penalty 0.2
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach macro [lsort [dict keys $macro_pins]] {
    lassign [dict get $macro_taps $macro] tap tap_net tap_distance buffer_point
    set target [expr {[mean [lmap pin [dict get $macro_drivers $macro] {pin_arrival $pin}]] - $lead}]
    lassign $buffer_point pin_x pin_y
    set delay $branch_delay
    if {$tap_net ne ""} {
      set delay [expr {[macro_arrival $macro] - [lindex [dict get $tree_nets $tap_net] 0] \
        - $wire_ps_per_um * $tap_distance}]
    }

    # the tree net and its pin that meet the target best
    set best ""
    dict for {name data} $tree_nets {
      lassign $data arrival points
      if {$arrival <= 0} {
        continue
      }
      foreach point $points {
        lassign $point x y
        set distance [block_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set miss [expr {abs($arrival + $delay + $wire_ps_per_um * $distance - $target) + $reach_penalty * $distance}]
        if {$best eq "" || $miss < $best_miss - 1.0} {
          set best $name
          set best_miss $miss
          set best_distance $distance
          set location $point
        }
      }
    }
    if {$best ne $tap_net} {
      puts [format "Tapping %s from %s (%.1f ps, %.0f um) for %.1f ps" $macro $best \
        [lindex [dict get $tree_nets $best] 0] $best_distance $target]
      set input [$tap findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [$block findNet $best]
      $tap setLocation {*}$location
      $tap setPlacementStatus PLACED
      dict set macro_taps $macro [list $tap $best $best_distance $buffer_point]
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack -max
}
report_macro_offsets cts_tree

# Read the SDC again now that the tree exists, so that the port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
release_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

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
report_macro_offsets cts
report_hold_cells cts
report_area cts
save_stage 4_1_cts
