# Scan chain stitching, shared by the scan stage (first stitch, from a rough
# placement) and the placement stage (stitched again from the placed flops)

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Where a flop's clock comes from: its clock net followed back through
# buffers, inverters and clock gates to the first other cell (in the
# engine, the core or the fabric clock multiplexer) or to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] > 0 ? "port [[lindex $ports 0] getName]" : ""}]
    }
    if {![regexp {^(BUF|INV|ICG|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# A segment ends on a flop of the level's main clock (the root that most
# scan flops share) that is no synchronizer stage: the lockup latch behind
# it is clocked from that clock, and a synchronizer's output is no place
# for the shift path to leave from.
proc good_segment_end {inst main_root} {
  if {[string match -nocase *sync* [$inst getName]]} {
    return 0
  }
  return [expr {[clock_root $inst] eq $main_root}]
}

# A flop's QN net, made for the chain where the function leaves QN open
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Centre of the scan_in pins, the point the chains fan out from
proc scan_pin_centre {chain_count} {
  set block [ord::get_db_block]
  set pin_x 0.0
  set pin_y 0.0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $chain_count}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $chain_count}]
  }
  return [list $pin_x $pin_y]
}

# Sink of a chain by the name written in the chain file: a port, or an
# instance pin written as instance/pin
proc chain_sink {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  if {$cut < 0} {
    set sink [$block findBTerm $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "Chain sink $name: no instance"
    }
    set sink [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  }
  if {$sink eq "NULL"} {
    error "Chain sink $name not found"
  }
  return $sink
}

# Order the flops in wedges around the scan pins, one wedge a chain. Each
# chain runs out along its wedge on every other flop and back on the rest,
# so both of its ends lie next to the pins. sinks is a list, one entry a
# chain, of the names of what the chain's last flop drives. The chain file
# lists each chain's flops in order.
proc stitch_chains {flops chain_count sinks chain_path} {
  set block [ord::get_db_block]
  lassign [scan_pin_centre $chain_count] pin_x pin_y
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {atan2($y - $pin_y, $x - $pin_x)}] [expr {hypot($x - $pin_x, $y - $pin_y)}] $inst]
  }
  set by_angle [lsort -real -index 0 $keyed]

  # the level's main clock
  set roots [dict create]
  foreach inst $flops {
    dict incr roots [clock_root $inst]
  }
  set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
  puts "Scan flops by clock root: $roots; segments end on $main_root"

  # one wedge a chain
  set total [llength $by_angle]
  set segments {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set outward {}
    set inward {}
    set rank 0
    foreach entry [lsort -real -index 1 [lrange $by_angle $first $last]] {
      if {$rank % 2 == 0} {
        lappend outward [lindex $entry 2]
      } else {
        set inward [linsert $inward 0 [lindex $entry 2]]
      }
      incr rank
    }
    lappend segments [concat $outward $inward]
  }

  # End each segment on a flop of the main clock that is no synchronizer
  # stage: the nearest one in its own wedge, else one from the nearest
  # wedge, which takes the bad end flop in its place.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segment [lindex $segments $chain]
    if {[good_segment_end [lindex $segment end] $main_root]} {
      continue
    }
    set found 0
    for {set distance 0} {$distance < $chain_count && !$found} {incr distance} {
      foreach other [lsort -unique [list [expr {$chain - $distance}] [expr {$chain + $distance}]]] {
        if {$other < 0 || $other >= $chain_count} {
          continue
        }
        set donor [lindex $segments $other]
        # a donor keeps its own end
        set top [expr {[llength $donor] - 2}]
        for {set index $top} {$index >= 0} {incr index -1} {
          if {[good_segment_end [lindex $donor $index] $main_root]} {
            set swap [lindex $donor $index]
            if {$other == $chain} {
              lset segment $index [lindex $segment end]
            } else {
              lset donor $index [lindex $segment end]
              lset segments $other $donor
            }
            lset segment end $swap
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {!$found} {
      error "No flop of the main clock ($main_root) outside a synchronizer is left to end chain $chain on"
    }
    lset segments $chain $segment
  }

  set chain_file [open $chain_path w]
  puts $chain_file "# generated by flow/scan_chains.tcl"
  puts $chain_file "# Every scan flop drives the next from QN, so a chain of odd length inverts."
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segment [lindex $segments $chain]

    # stitch QN to SI along the segment, from the net of scan_in
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
    }
    set sink_names [lindex $sinks $chain]
    foreach name $sink_names {
      set sink [chain_sink $name]
      $sink disconnect
      $sink connect $previous
    }
    puts $chain_file "chain $chain [$scan_in getName] [join $sink_names ,] [llength $segment]"
    foreach inst $segment {
      puts $chain_file "  [$inst getName]"
    }
    lappend lengths [llength $segment]
  }
  close $chain_file
  return $lengths
}


# Read a chain file: a list of {sink_names flops}, one entry a chain
proc read_chains {chain_path} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $chain_path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain \S+ \S+ (\S+) [0-9]+$} $line -> sink_field]} {
      lappend chains [list [split $sink_field ,] {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "Chain flop $name not found"
      }
      set entry [lindex $chains end]
      lset chains end 1 [concat [lindex $entry 1] [list $inst]]
    } elseif {![string match "#*" $line]} {
      error "Unparsed chain file line: $line"
    }
  }
  close $file
  return $chains
}

# Stitch the chains again from the flops' present places. Each flop's SI and
# each chain's sinks are cut loose first, and QN nets that only the old
# chain used are removed.
proc restitch_chains {chain_path} {
  set block [ord::get_db_block]
  set chains [read_chains $chain_path]
  set flops {}
  set sinks {}
  foreach entry $chains {
    lappend sinks [lindex $entry 0]
    foreach inst [lindex $entry 1] {
      lappend flops $inst
      [$inst findITerm SI] disconnect
    }
    foreach name [lindex $entry 0] {
      [chain_sink $name] disconnect
    }
  }
  foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [string match *_scan_QN [$net getName]] \
        && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set lengths [stitch_chains $flops [llength $chains] $sinks $chain_path]
  puts [format "FIGURE restitch flops %d chains %d shortest %d longest %d" [llength $flops] \
    [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
