# Routing around the partitions at the engine. Over a partition the engine
# has only M7, which runs north-south, so a connection whose two ends both
# lie beside the partitions' height with a partition between them has no
# horizontal track; the global router's detours stay near a net's box and
# left 6,538 overflows on 67 such nets (run x11). The repair buffers on
# those connections move into the strip south of the partitions or the
# margin north of them, whichever is nearer, and a sink still cut off from
# its driver gets a buffer of its own there. Clock nets are taken round too.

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
