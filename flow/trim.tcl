# Closure trim on the ECO's routed database, chosen on extracted wires.
# Nets whose far pins are over the transition goal while their driver is
# not get a buffer halfway along, and only they are routed again. The rest
# is done by swaps between the L, R and SL flavours of a cell, which share
# their footprint and their pins, so that every other wire stays as it was
# routed: setup paths get faster flavours, the drivers of pins over the
# goal the fastest one, and hold paths slower flavours where their setup
# slack allows.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $build/5_3_eco.odb
release_scan_enable
set_cell_choices
set block [ord::get_db_block]
if {$level eq "ldpc_engine"} {
  source [file join [file dirname [info script]] engine_route.tcl]
  puts "FIGURE trim released_scan_crossings [release_scan_crossings]"
}
# The global router follows every swap of a master, and crashes on the first
# one (in GRouteDbCbk::instItermsDirty) unless its routes are loaded, which
# this call does.
if {![grt::have_routes]} {
  error "$build/5_3_eco.odb holds no global routes"
}

# Extracted wires at both corners, from a session of its own
# (flow/extract.tcl). The resizer estimates the nets of each cell that it
# swaps from their global routes (EST-0026 on the nets that the closure ECO
# made), so the extracted wires are read again after each step.
proc extract {odb} {
  global build flow_dir
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $build/reports/trim.spef
  exec openroad -no_init -exit $flow_dir/extract.tcl > $build/logs/trim_extract.log 2>@1
}
proc read_extracted {} {
  global build
  foreach corner {SS FF} {
    read_spef -corner $corner $build/reports/trim.spef
  }
}
extract $build/5_3_eco.odb
read_extracted
report_corners trim_before

# Pins over the transition goal at either corner, from the checker's own
# table. The goal leaves 20 ps of the 320 ps limit for the typical corner
# and for the sign-off extraction. Each line of the table must parse.
set transition_goal 300
proc over_goal {corner} {
  global transition_goal build
  set_max_transition $transition_goal [current_design]
  set table $build/reports/trim_transition_$corner.rpt
  report_check_types -max_slew -violators -scenes $corner > $table
  set_max_transition 320 [current_design]
  set pins {}
  set handle [open $table]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
        [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "transition table line not understood: $line"
    }
    lappend pins $pin
  }
  close $handle
  return [lsort -unique $pins]
}

# The net of a pin and its one driver pin, or nothing for a port's net
proc net_driver {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [list $net $driver]
}

# A net whose driver's own transition is under half the goal, while some of
# its pins are over it, is slowed by its wire: on p23 the scan enable tree's
# net11525 left its BUFx24 driver at 17 ps and reached 314 ps at SS (340 ps
# at FF) about 100 um away. Its pins over the goal get a buffer halfway
# between the driver and their centre, with the tree's own cell.
set split_cell BUFx12f_ASAP7_75t_L
proc wire_slowed {} {
  global transition_goal
  set nets [dict create]
  foreach corner {SS FF} {
    foreach pin_name [over_goal $corner] {
      lassign [net_driver $pin_name] net driver
      if {$net eq "" || [get_property $driver slew_max] >= $transition_goal / 2.0} {
        continue
      }
      dict lappend nets [get_full_name $net] $pin_name
    }
  }
  return [dict map {net pins} $nets {lsort -unique $pins}]
}
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_nets {nets} {
  global split_cell block
  set index 0
  dict for {net pins} $nets {
    lassign [net_driver [lindex $pins 0]] sta_net driver
    lassign [pin_location $driver] driver_x driver_y
    set xs {}
    set ys {}
    foreach pin_name $pins {
      lassign [pin_location [get_pins $pin_name]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round(($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0)}]
    set y [expr {round(($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0)}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $split_cell -net $sta_net \
      -load_pins [get_pins $pins] -location [list [block_um $x] [block_um $y]] \
      -buffer_name trimbuf_ -net_name trimnet_]]
    puts [format "Split %s: %s for %d pins at (%.1f, %.1f)" $net [$buffer getName] [llength $pins] \
      [block_um $x] [block_um $y]]
    incr index
  }
  return $index
}

# Legalize the new cells only, the rest locked meanwhile; at the engine
# with its reach, so that a buffer that lands on a partition goes beside it
proc legalize_new {before} {
  global block level
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$level eq "ldpc_engine"} {
    detailed_placement -max_displacement [setting max_displacement]
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set split [wire_slowed]
puts "FIGURE trim wire_slowed_nets [dict size $split]"
if {[dict size $split] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # The global router routes the new and changed nets when the incremental
  # session ends, and the detailed router routes them by those guides.
  global_route -start_incremental
  set buffers [split_nets $split]
  legalize_new $before
  global_route -end_incremental -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $build/reports/5_4_trim.drc.rpt -output_maze $build/reports/5_4_trim.maze.log \
    -drc_report_iter_step 5 -verbose 1 -droute_end_iter 19
  if {![design_is_routed]} {
    error "Nets are left unrouted"
  }
  puts "FIGURE trim split_buffers $buffers violations [drt::detailed_route_num_drvs]"
  free_port_names
  write_db $build/reports/trim_routed.odb
  extract $build/reports/trim_routed.odb
  read_extracted
  report_corners trim_split
} else {
  file copy -force $build/5_3_eco.odb $build/reports/trim_routed.odb
}

# The swaps below are chosen in this session and applied afterwards to the
# routed database in a session without a router (flow/trim_apply.tcl): here
# the global router reroutes the nets of each cell whose master changes and
# takes their detailed wires off, which left 270 nets without a wire in the
# first full run (p24a), unseen until its extraction.

# A cell's flavours from the slowest to the fastest
set flavours {R L SL}
proc flavour_of {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
    return {}
  }
  return [list $stem $flavour]
}

# Swap a cell to another flavour, if that master exists and has the same
# footprint and pins. Returns 1 on a swap.
set swaps {}
proc swap_flavour {cell flavour reason} {
  global swaps
  set inst [sta::sta_to_db_inst $cell]
  set inst_name [$inst getName]
  set master [$inst getMaster]
  lassign [flavour_of [$master getName]] stem from
  if {$stem eq "" || $from eq $flavour} {
    return 0
  }
  set target [[ord::get_db] findMaster $stem$flavour]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
    return 0
  }
  set pins {}
  set target_pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  foreach mterm [$target getMTerms] {
    lappend target_pins [$mterm getName]
  }
  if {[lsort $pins] ne [lsort $target_pins]} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$stem$flavour] 0]
  lappend swaps [list $inst_name [$master getName] $stem$flavour $reason]
  return 1
}

# Setup on the SS corner with the same margin as the closure ECO, by
# faster flavours only. The SLVT buffers and inverters that placement bars
# are free here: the partition holds SLVT at about 23% of its cells and the
# engine's own logic 18%, against the specification's 32% (runs p23d, m01).
unset_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The repair reads the swapped cells' nets from their global routes, so a
# round ends on the extracted wires read again: in the first trial the
# repair's own +10.0 ps read +2.4 ps so. Up to three rounds, until the
# extracted wires give at least half the margin.
foreach round {1 2 3} {
  repair_timing -setup -sequence vt_swap -setup_margin 10 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal
  # The repair also takes a cell of the same footprint in another family
  # (p24a: a hold cell HB4xp67 for BUFx4), whose pins differ: such a swap
  # is undone, and the cell is left alone from then on.
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      continue
    }
    set old [dict get $masters_before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new && [lindex [flavour_of $old] 0] ne [lindex [flavour_of $new] 0]} {
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      set_dont_touch $cell
      incr undone
    }
  }
  read_extracted
  set wns [sta::worst_slack -max -corner SS]
  puts [format "FIGURE trim setup_round %d wns_ps %.1f undone %d" $round $wns $undone]
  if {$wns >= 5.0} {
    break
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "the setup repair added $name, which a swap of flavours can't"
  }
  set master_name [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master_name} {
    lappend swaps [list $name [dict get $masters_before $name] $master_name setup]
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the setup repair removed cells, which a swap of flavours can't"
}
report_corners trim_setup

# The driver of each such pin's net goes to its fastest flavour. A driver
# already at it, or a port, stays as it is and is counted.
proc trim_transitions {} {
  global flavours
  set left {}
  foreach corner {SS FF} {
    foreach pin_name [over_goal $corner] {
      lassign [net_driver $pin_name] net driver
      if {$net eq ""} {
        lappend left $pin_name
        continue
      }
      if {![swap_flavour [get_cells -of_objects $driver] [lindex $flavours end] transition]} {
        lappend left $pin_name
      }
    }
  }
  return [lsort -unique $left]
}
trim_transitions
read_extracted
set transition_left {}
foreach corner {SS FF} {
  lappend transition_left {*}[over_goal $corner]
}
set transition_left [lsort -unique $transition_left]
puts "FIGURE trim transition_over_goal [llength $transition_left]"
foreach pin_name $transition_left {
  set pin [get_pins $pin_name]
  puts [format "transition over the goal: %s %.1f ps" $pin_name [get_property $pin slew_max]]
}
report_corners trim_transition

# Hold at both corners with a margin of 4 ps, which the flat timing of
# a partition inside the engine may take: each endpoint's worst path gets
# a slower flavour of one of its cells, the one nearest the endpoint whose
# setup slack is above 40 ps, until the endpoint meets the margin or no
# cell is left to slow. A slower cell lengthens the paths through it and
# leaves the others as they were, but for the small change of its input
# capacitance.
set hold_margin 4.0
set hold_setup_guard 40.0
proc hold_slack {end corner} {
  return [get_property [lindex [find_timing_paths -path_delay min -to $end -scenes $corner] 0] slack]
}
proc slower {flavour} {
  global flavours
  set index [lsearch $flavours $flavour]
  if {$index <= 0} {
    return {}
  }
  return [lindex $flavours [expr {$index - 1}]]
}
proc trim_hold {corner} {
  global hold_margin hold_setup_guard block
  set unmet {}
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach end $ends {
    set steps 0
    while {[hold_slack $end $corner] < $hold_margin && [incr steps] <= 20} {
      set path [lindex [find_timing_paths -path_delay min -to $end -scenes $corner] 0]
      set chosen {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [llength [get_cells -quiet -of_objects $pin]] == 0} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        lassign [flavour_of [$master getName]] stem flavour
        if {$stem eq "" || [slower $flavour] eq "" || [get_property $pin slack_max] < $hold_setup_guard} {
          continue
        }
        set chosen $cell
        break
      }
      if {$chosen eq ""} {
        lappend unmet $end
        break
      }
      set master [[sta::sta_to_db_inst $chosen] getMaster]
      lassign [flavour_of [$master getName]] stem flavour
      swap_flavour $chosen [slower $flavour] hold
    }
    if {$steps > 20} {
      lappend unmet $end
    }
  }
  return [lsort -unique $unmet]
}
set hold_unmet {}
foreach corner {FF SS} {
  lappend hold_unmet {*}[trim_hold $corner]
}
read_extracted
file delete $build/reports/trim.spef
puts "FIGURE trim hold_unmet [llength $hold_unmet]"
foreach end $hold_unmet {
  puts "hold left under the margin: $end"
}

# Each swap, with its reason
set handle [open $build/reports/5_4_trim.swaps.txt w]
foreach swap $swaps {
  puts $handle [join $swap "\t"]
}
close $handle
set count [dict create setup 0 transition 0 hold 0]
foreach swap $swaps {
  dict incr count [lindex $swap 3]
}
puts "FIGURE trim swaps [llength $swaps] setup [dict get $count setup] transition [dict get $count transition] hold [dict get $count hold]"
report_corners trim
report_area trim

# Apply the swaps to the routed database, and read the result
exec openroad -no_init -exit $flow_dir/trim_apply.tcl > $build/logs/trim_apply.log 2>@1
file delete $build/reports/trim_routed.odb
foreach line [split [exec grep "^FIGURE" $build/logs/trim_apply.log] "\n"] {
  puts $line
}
puts "Saved $build/5_4_trim.odb"
