# Routing around the partitions at the engine. Over a partition the engine
# has only M7, which runs north-south, so a connection whose two ends both
# lie beside the partitions' height with a partition between them has no
# horizontal track; the global router's detours stay near a net's box and
# left 6,538 overflows on 67 such nets (run x11). The repair buffers on
# those connections move into the strip south of the partitions or the
# margin north of them, whichever is nearer, and a sink still cut off from
# its driver gets a buffer of its own there. Clock nets are taken round too.

source [file join [file dirname [info script]] scan_chains.tcl]

# Partition boxes in dbu, and the band of rows south and north of them
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_part"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether a connection between two points has a partition between its ends
# with both ends within the partitions' height. With loose set, only the
# second end need be: the router took a port's net across a partition's
# foot even from a driver in the south strip (clk_test, run x12).
proc crosses_partition {boxes x1 y1 x2 y2 {loose 0}} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {(!$loose && ($y1 <= $bottom || $y1 >= $top)) || $y2 <= $bottom || $y2 >= $top} {
      continue
    }
    if {min($x1, $x2) < $right && max($x1, $x2) > $left} {
      return 1
    }
  }
  return 0
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The y of the band that a connection should take: 2 um below the
# partitions or 4 um above them
proc band_y {boxes y} {
  set bottom [lindex [lindex $boxes 0] 1]
  set top [lindex [lindex $boxes 0] 3]
  if {$y - $bottom < $top - $y} {
    return [expr {$bottom - [um_block 2.0]}]
  }
  return [expr {$top + [um_block 4.0]}]
}

# Connections of a net that cross a partition: {driver sink} pairs, the
# driver a cell's output or an input port
proc crossing_pairs {net boxes} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    if {[[[$driver getInst] getMaster] isBlock]} {
      return {}
    }
    lassign [iterm_point $driver] x1 y1
    set loose 0
  } else {
    set ports [$net getBTerms]
    if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} {
      return {}
    }
    set driver [lindex $ports 0]
    lassign [bterm_point $driver] x1 y1
    set loose 1
  }
  set pairs {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [iterm_point $iterm] x2 y2
    if {[crosses_partition $boxes $x1 $y1 $x2 $y2 $loose]} {
      lappend pairs [list $driver $iterm]
    }
  }
  return $pairs
}

proc routable_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}}]
}

# Move the repair buffers of crossing connections into the bands. Returns
# the number moved.
proc move_crossing_buffers {} {
  set boxes [partition_boxes]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {![routable_net $net]} {
      continue
    }
    foreach pair [crossing_pairs $net $boxes] {
      foreach iterm $pair {
        # a port drives this connection
        if {[catch {$iterm getInst} inst]} {
          continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        set band [band_y $boxes $y]
        if {abs($y - $band) > [um_block 8.0]} {
          $inst setLocation $x $band
          $inst setPlacementStatus PLACED
          incr moved
        }
      }
    }
  }
  return $moved
}

# Give each sink still cut off from its driver a buffer in the band below
# or above it. Returns the number of buffers added.
proc split_crossing_nets {} {
  set boxes [partition_boxes]
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {![routable_net $net]} {
      continue
    }
    foreach pair [crossing_pairs $net $boxes] {
      lassign $pair driver sink
      lassign [iterm_point $sink] x y
      set location [list [block_um $x] [block_um [band_y $boxes $y]]]
      set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -load_pins $pin -location $location \
        -buffer_name around_ -net_name around_net_
      incr added
    }
  }
  return $added
}

# Legalize with the engine's reach, after moving what crosses
proc legalize_around {tag} {
  set moved [move_crossing_buffers]
  set added [split_crossing_nets]
  puts "FIGURE $tag around moved $moved added $added"
  detailed_placement -max_displacement [setting max_displacement]
}

# Repeaters on the wires from a partition's scan_out pins (or a buffer
# already on the way) to the lockup latches of the next partition's
# chains, up to 200 um long. The global
# route read them under the transition limit, the detailed router drew
# them on M2, and sign-off read up to 686.5 ps at 84 latches' D pins (run
# e42s). A repeater goes 5 um from the pin, then one every spacing um
# along the way to the latch while more than half a spacing is left.
proc repeat_scan_links {spacing} {
  set block [ord::get_db_block]
  set added 0
  foreach latch [$block getInsts] {
    if {![string match {*g_between.u_latch/u_latch} [$latch getName]]} {
      continue
    }
    set load [$latch findITerm D]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Lockup latch [$latch getName]: D has no driver"
    }
    set box [expr {[[[$driver getInst] getMaster] isBlock] ? [$driver getBBox] : [[$driver getInst] getBBox]}]
    set x0 [block_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y0 [block_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [iterm_point $load] x1 y1
    set x1 [block_um $x1]
    set y1 [block_um $y1]

    # points along the way, down to the latch's row first
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set points {}
    for {set distance 5.0} {$distance < $length - $spacing / 2.0} {set distance [expr {$distance + $spacing}]} {
      if {$distance <= $rise} {
        lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
      } else {
        set run [expr {$distance - $rise}]
        lappend points [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
      }
    }

    # insert from the latch back to the pin
    set pins [get_pins "[$latch getName]/D"]
    foreach point [lreverse $points] {
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] \
        -load_pins $pins -location $point -buffer_name scan_link_ -net_name scan_link_net_]]
      set pins [get_pins "[$buffer getName]/A"]
      incr added
    }
  }
  return $added
}

# The flop that launches onto a scan input, through buffers and inverters
proc scan_launch {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc earliest_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Scan paths from a flop of one clock tree into a flop of another. In the
# test modes every tree hangs from clk_test, and the core tree's delay
# stages, which match the partitions' insertion, clock its flops up to
# 375 ps after the fabric tree's: run e42s read hold -290.7 ps in shift on
# such a path. The flow times func only, where the trees belong to
# unrelated clocks, so a crossing gets hold cells on its SI pin
# (delay_crossings).
proc scan_crossings {} {
  set crossings {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set launch [scan_launch [$si getNet]]
    if {$launch ne "" && [clock_root $launch] ne [clock_root $inst]} {
      lappend crossings [$inst getName]
    }
  }
  return $crossings
}

# Data inputs of flops that a flop of the other tree reaches through logic:
# the synchronizers' first stages and the registers that take the fabric's
# settings. In func the SDC takes these paths as crossings without a hold
# check; in capture both trees hang from clk_test and the capturing flop
# samples its data pin, and sign-off read hold -214.9 ps on 36 such pins at
# SS in the test modes (run e43s, from clk_fabric registers into clk_core
# registers). Ports in the cone are passed over; a pin whose cone reaches
# a macro or a latch, or more than 16 cells deep or 200 nets wide, is left
# out.
proc data_launches {net} {
  set launches {}
  set seen [dict create]
  set stack [list [list $net 0]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net depth
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 200} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return {}
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend launches $driver
      continue
    }
    if {[$driver findITerm CLK] ne "NULL" || $depth >= 16} {
      return {}
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $launches
}
proc data_crossings {} {
  set crossings {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    set launches [data_launches [$d getNet]]
    if {[llength $launches] == 0} {
      continue
    }
    set root [clock_root $inst]
    foreach launch $launches {
      if {[clock_root $launch] ne $root} {
        lappend crossings [$inst getName]
        break
      }
    }
  }
  return $crossings
}

# Hold cells on each crossing's input pin (SI or D), one a round, until the
# earliest data at the pin comes margin ps after the earliest edge at the
# flop's clock pin (FF, func arrivals from each tree's own port). With a
# setup guard, only while the pin's setup slack in func is over the guard
# (ps): the SDC bounds a data crossing to one core cycle, where the flow
# drops the scan crossings' setup check. Returns the number of cells added.
proc delay_crossings {crossings pin_name margin prefix {setup_guard ""}} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set chosen {}
    foreach name $crossings {
      set pin [get_pins $name/$pin_name]
      set data [earliest_arrival $pin]
      set edge [earliest_arrival [get_pins $name/CLK]]
      if {$data < $edge + $margin && ($setup_guard eq "" || [get_property $pin slack_max] > $setup_guard)} {
        set iterm [[$block findInst $name] findITerm $pin_name]
        lassign [[$iterm getInst] getLocation] x y
        lappend chosen [list $name [[$iterm getNet] getName] $x $y]
        puts [format "crossing %s/%s: data %.1f ps, clock %.1f ps" $name $pin_name $data $edge]
      }
    }
    if {[llength $chosen] == 0} {
      break
    }
    foreach entry $chosen {
      lassign $entry name net x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net $net -load_pins [get_pins $name/$pin_name] \
        -location [list [block_um $x] [block_um $y]] -buffer_name $prefix -net_name ${prefix}net_
      incr count
    }
  }
  puts "crossings on $pin_name [llength $crossings], hold cells $count"
  return $count
}

# With their hold cells the scan crossings take longer than the one core
# cycle to which the SDC bounds every path between the clocks (run e43's
# global route read -651.3 ps on one). Sign-off holds scan_en low in func
# and times them in shift with the 5 ns test cycle, so the flow drops their
# setup check, as it does scan_en's into the clock gates.
proc release_scan_crossings {} {
  set pins [lmap name [scan_crossings] {get_pins $name/SI}]
  if {[llength $pins] > 0} {
    set_false_path -setup -to $pins
  }
  return [llength $pins]
}
