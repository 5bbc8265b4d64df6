# Memory clock branches: each memory's clock pins are taken off the tree
# before it is built, so that the tree balances the registers alone, and are
# then fed from a branch of their own, tapped from the tree net whose
# arrival with the branch lands a lead ahead of the registers that drive the
# memory's inputs. Both levels' clock tree stages use these, and the
# closure ECO the buffers for slow clock pins.

# Late clock arrival at a pin at the first corner, in ps
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of each memory (masters in the list) and the register clock
# pins in the fan-in of its inputs, as two dicts by instance name
proc collect_macro_clocks {masters} {
  set block [ord::get_db_block]
  set pins [dict create]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    foreach pin $inputs {
      if {[sta::is_clock $pin]} {
        dict lappend pins $name $pin
      }
    }
    set registers {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      if {![sta::is_clock $pin] || [$pin is_top_level_port]} {
        continue
      }
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend registers $pin
      }
    }
    dict set drivers $name $registers
  }
  return [list $pins $drivers]
}

proc detach_macro_clocks {macro_pins} {
  dict for {macro pins} $macro_pins {
    foreach pin $pins {
      disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}

proc macro_arrival {pins} {
  return [mean [lmap pin $pins {pin_arrival $pin}]]
}

# The ungated tree from a root net: each net behind a clock buffer with its
# late arrival and its pin locations
proc collect_tree_nets {root} {
  set tree_nets [dict create]
  set pending [list $root]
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
  return $tree_nets
}

# The x of the first VDD strap on M5 beyond a memory's edge (side -1 west,
# 1 east) at height y, 1.5 um clear of the edge, in dbu. A branch buffer
# draws a large current, and at the end of a row cut by the memory's halo,
# up to a strap pitch from the nearest strap, it dropped 6.4 mV against the
# partition's 4.2 mV (grid probe on run p17f). Only straps within 20 um
# count: the engine has no M5 strap over a partition, and the decision
# memories' pin edges face one, so their branch buffers went to the first
# strap beyond it, 173 um from their clock pins (run e25), with the branch
# wire across the partition (420 ps of slew at the pins, clocked 190 ps
# ahead of their registers against the tree's 87.5 ps). Without a strap in
# reach the buffer goes beside the edge and legalization finds its site.
proc supply_strap_beside {y edge side} {
  set block [ord::get_db_block]
  set start [expr {$edge + $side * [um_block 1.5]}]
  set reach [um_block 20.0]
  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > $y || [$box yMax] < $y} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($x - $start) * $side < 0 || abs($x - $start) > $reach} {
        continue
      }
      if {$best eq "" || abs($x - $start) < abs($best - $start)} {
        set best $x
      }
    }
  }
  if {$best eq ""} {
    return $start
  }
  return $best
}

# The point of a tree net (from collect_tree_nets) where a tap buffer best
# meets a target arrival (ps) at a pin at (x, y) in dbu, given the delay that
# the tap adds beyond its wire, with a penalty on its reach. Returns the
# net's name, the distance (um) and the point, or an empty list.
proc best_tree_tap {tree_nets x y delay target} {
  set wire_ps_per_um 0.3
  set reach_penalty 0.2
  set best {}
  dict for {name data} $tree_nets {
    lassign $data arrival points
    if {$arrival <= 0} {
      continue
    }
    foreach point $points {
      lassign $point point_x point_y
      set distance [block_um [expr {abs($point_x - $x) + abs($point_y - $y)}]]
      set miss [expr {abs($arrival + $delay + $wire_ps_per_um * $distance - $target) + $reach_penalty * $distance}]
      if {[llength $best] == 0 || $miss < $best_miss - 1.0} {
        set best [list $name $distance $point]
        set best_miss $miss
      }
    }
  }
  return $best
}

# Move a tap buffer's input to a tree net, and the buffer to its point
proc move_tap {tap net_name point} {
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[ord::get_db_block] findNet $net_name]
  $tap setLocation {*}$point
  $tap setPlacementStatus PLACED
}

# Give each memory its branch: a large buffer beside its clock pins, fed
# from a small tap buffer on the tree net that best meets its target (the
# mean arrival at its registers less the lead). Three rounds: first with an
# estimate of the branch delay, then with the delay measured.
proc tap_macro_clocks {macro_pins macro_drivers tree_nets lead} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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
      set buffer_x [supply_strap_beside $pin_y [$box xMin] -1]
    } else {
      set buffer_x [supply_strap_beside $pin_y [$box xMax] 1]
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set branch [odb::dbNet_create $block clknet_macro_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach pin $pins {
      [$inst findITerm [get_property $pin lib_pin_name]] connect $branch
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set tap [odb::dbInst_create $block $tap_master clkbuf_macro_tap_$index]
    set feed [odb::dbNet_create $block clknet_macro_feed_$index]
    $feed setSigType CLOCK
    [$tap findITerm Y] connect $feed
    [$buffer findITerm A] connect $feed
    dict set macro_taps $macro [list $tap "" 0.0 [list $buffer_x $pin_y]]
    incr index
  }

  set branch_delay 75.0
  set wire_ps_per_um 0.3
  for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach macro [lsort [dict keys $macro_pins]] {
      lassign [dict get $macro_taps $macro] tap tap_net tap_distance buffer_point
      set target [expr {[macro_arrival [dict get $macro_drivers $macro]] - $lead}]
      lassign $buffer_point pin_x pin_y
      set delay $branch_delay
      if {$tap_net ne ""} {
        set delay [expr {[macro_arrival [dict get $macro_pins $macro]] - [lindex [dict get $tree_nets $tap_net] 0] \
          - $wire_ps_per_um * $tap_distance}]
      }
      lassign [best_tree_tap $tree_nets $pin_x $pin_y $delay $target] best best_distance location
      if {$best ne $tap_net} {
        puts [format "Tapping %s from %s (%.1f ps, %.0f um) for %.1f ps" $macro $best \
          [lindex [dict get $tree_nets $best] 0] $best_distance $target]
        move_tap $tap $best $location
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
}

# Each memory's clock arrival against the mean of its registers
proc report_macro_offsets {tag macro_pins macro_drivers} {
  sta::worst_slack -max
  set offsets {}
  foreach macro [lsort [dict keys $macro_pins]] {
    set arrival [macro_arrival [dict get $macro_pins $macro]]
    set drivers [macro_arrival [dict get $macro_drivers $macro]]
    lappend offsets [expr {$arrival - $drivers}]
    puts [format "%-50s clock %7.1f ps  registers %7.1f ps  offset %6.1f ps" $macro $arrival $drivers \
      [expr {$arrival - $drivers}]]
  }
  puts [format "FIGURE %s macro_offset_ps min %.1f mean %.1f max %.1f" $tag \
    [tcl::mathfunc::min {*}$offsets] [mean $offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Registers whose clock pin sees more than the goal (ps) at the first
# corner get a clock buffer of their own at the middle of the slow pins of
# their leaf net, in runs of at most a dozen along the group's longer side.
# Where the leaf net's driver is a buffer, the new one is its twin, fed from
# the same net, so that the moved registers keep their level of the tree: a
# buffer added behind the leaf made them 30 to 40 ps later than their
# neighbours, and put link port registers 70 ps past the port registers'
# mean at SS against sign-off's 44.4 ps (tree of this stage on run p19's
# placement). Returns the number of buffers.
proc buffer_slow_clock_pins {goal buffer_prefix net_prefix} {
  set block [ord::get_db_block]
  set slow_groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $goal} {
      dict lappend slow_groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  set clock_buffer BUFx12f_ASAP7_75t_L
  set group_pins 12
  dict for {net pins} $slow_groups {
    set points {}
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      lappend points [list $pin [block_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [block_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set runs [expr {int(ceil([llength $points] / double($group_pins)))}]
    set size [expr {int(ceil([llength $points] / double($runs)))}]

    # the leaf net's driver, and its input net where it is a buffer
    set db_net [sta::sta_to_db_net [get_nets $net]]
    set feed NULL
    set driver_master NULL
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set feed [[$driver findITerm A] getNet]
          set driver_master [$driver getMaster]
        }
      }
    }
    for {set start 0} {$start < [llength $points]} {incr start $size} {
      set run [lrange $points $start [expr {$start + $size - 1}]]
      set x [mean [lmap point $run {lindex $point 1}]]
      set y [mean [lmap point $run {lindex $point 2}]]
      set loads [lmap point $run {lindex $point 0}]
      if {$feed ne "NULL"} {
        set buffer [odb::dbInst_create $block $driver_master $buffer_prefix$index]
        set branch [odb::dbNet_create $block $net_prefix$index]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $branch
        foreach pin $loads {
          set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
          $iterm disconnect
          $iterm connect $branch
        }
        $buffer setLocation [um_block $x] [um_block $y]
        $buffer setPlacementStatus PLACED
        set how "beside its driver"
      } else {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $loads \
          -location [list $x $y] -buffer_name $buffer_prefix -net_name $net_prefix]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set how "behind it"
      }
      puts [format "Clock buffer %s on %s (%s) for %d pins at (%.1f, %.1f)" [$buffer getName] $net $how \
        [llength $run] $x $y]
      incr index
    }
  }
  return $index
}

# Registers on port paths: those that an input port (other than the clock,
# the mode pins and scan) reaches, and those that reach an output port.
# Returns their clock pins.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk scan_en test_mode} && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_out*]
  set pins [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
      [get_fanin -to [get_ports $outputs] -flat -startpoints_only]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin ne ""} {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $pins]
}

# The register clock pins behind a clock gate, through the tree's buffers
proc gated_clock_pins {gate} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival. A clock gate whose registers stand in a line
# along a link edge (the link's answer and output registers) delivers its
# clock 40 to 70 ps after that mean at SS (run p19: 71 ps against 44 ps),
# since its own tree adds two or three levels along the edge. Each clock
# gate whose port registers' mean lies more than the goal (ps) from the
# mean of all port registers is fed instead from a tap buffer on the tree
# net whose arrival brings that mean back, near the gate. Three rounds,
# each measured. Returns the number of gates moved.
proc tap_port_clock_gates {tree_nets goal} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set port_pins [dict create]
  foreach pin [port_register_clock_pins] {
    dict set port_pins [get_full_name $pin] $pin
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pins [lmap pin [gated_clock_pins $inst] {
      if {![dict exists $port_pins [get_full_name $pin]]} continue
      set pin
    }]
    if {[llength $pins] > 0} {
      dict set groups [$inst getName] $pins
    }
  }
  puts [format "Port registers %d, %d of them behind %d clock gates" [dict size $port_pins] \
    [llength [concat {*}[dict values $groups]]] [dict size $groups]]

  set tap_delay 25.0
  set taps [dict create]
  set index 0
  for {set round 0} {$round < 3} {incr round} {
    set port_mean [macro_arrival [dict values $port_pins]]
    set moved 0
    foreach name [lsort [dict keys $groups]] {
      set gate [$block findInst $name]
      set clock_iterm [$gate findITerm CLK]
      set clock_pin [get_pins $name/CLK]
      set offset [expr {[macro_arrival [dict get $groups $name]] - $port_mean}]
      if {abs($offset) <= $goal} {
        continue
      }
      set target [expr {[pin_arrival $clock_pin] - $offset}]
      set box [$gate getBBox]
      set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set current ""
      if {[dict exists $taps $name]} {
        set current [lindex [dict get $taps $name] 1]
      }
      lassign [best_tree_tap $tree_nets $gate_x $gate_y $tap_delay $target] best best_distance location
      if {$best eq "" || $best eq $current} {
        continue
      }
      puts [format "Tapping clock gate %s from %s (%.1f ps, %.0f um): its port registers %.1f ps off the mean" \
        $name $best [lindex [dict get $tree_nets $best] 0] $best_distance $offset]
      if {![dict exists $taps $name]} {
        set tap [odb::dbInst_create $block $tap_master clkbuf_gate_tap_$index]
        set feed [odb::dbNet_create $block clknet_gate_tap_$index]
        $feed setSigType CLOCK
        [$tap findITerm Y] connect $feed
        $clock_iterm disconnect
        $clock_iterm connect $feed
        incr index
      } else {
        set tap [lindex [dict get $taps $name] 0]
      }
      move_tap $tap $best $location
      dict set taps $name [list $tap $best]
      set moved 1
    }
    if {!$moved} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack -max
  }
  report_port_clock_spread tap_gates [dict values $port_pins]
  return [dict size $taps]
}

# The spread of the port registers' clock arrivals about their mean
proc report_port_clock_spread {tag pins} {
  set arrivals [lmap pin $pins {pin_arrival $pin}]
  set port_mean [mean $arrivals]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] - $port_mean}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - $port_mean}]
  puts [format "FIGURE %s port_clock_ps mean %.1f low %.1f high %.1f registers %d" $tag $port_mean $low $high \
    [llength $pins]]
}
