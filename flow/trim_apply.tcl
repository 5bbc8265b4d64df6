# Apply the trim's swaps (flow/trim.tcl) to the routed database in a session
# without a router or a timer, so that every wire stays as routed. Each swap
# must keep the cell's footprint and the shapes of its pins; a net that has
# no wire afterwards, or had none before, stops the stage.

set build $::env(FLOW_BUILD)
set db [odb::dbDatabase_create]
odb::read_db $db $build/reports/trim_routed.odb
set block [[$db getChip] getBlock]

# Signal nets with two or more pins and no wire
proc unwired {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set before [unwired $block]
if {[llength $before] > 0} {
  error "[llength $before] nets have no wire before the swaps, such as [lindex $before 0]"
}

# The pin shapes of a master, by pin name, relative to its origin
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort -index 0 $shapes]
}

set handle [open $build/reports/5_4_trim.swaps.txt]
set applied 0
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] name from to reason
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swap of $name: no such cell"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "swap of $name: it is a [$master getName], not a $from"
  }
  set target [$db findMaster $to]
  if {$target eq "NULL"} {
    error "swap of $name: no master $to"
  }
  if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight] ||
      [pin_shapes $target] ne [pin_shapes $master]} {
    error "swap of $name: $to differs from $from in footprint or pins"
  }
  $inst swapMaster $target
  incr applied
}
close $handle

set after [unwired $block]
if {[llength $after] > 0} {
  error "[llength $after] nets have no wire after the swaps, such as [lindex $after 0]"
}
puts "FIGURE trim applied_swaps $applied unwired_nets 0"
odb::write_db $db $build/5_4_trim.odb
