# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set settings_file $::env(CHECK_SETTINGS)
set chain_file $::env(CHECK_CHAINS)

# targets of the plan and the specification
set targets(ldpc_part) {
  utilization 0.53 utilization_tolerance 0.02 aspect_ratio 1.3 aspect_tolerance 0.1
  link_ceiling 125.0 orientations {R0 MY} max_routing_layer M6 macro_halo 1.08
}
set targets(ldpc_engine) {
  keepout_size 25.0 keepout_height 130.0 orientations {R0 MY} max_routing_layer M7 macro_halo 1.08
  keepout_layers {M1 M2 M3 M4 M5 M6 M7}
}
set max_chain_flops 1000
set chain_balance 0.05

set failures 0

proc figure {name value} {
  puts [format "  %-32s %s" $name $value]
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "  %-32s pass  %s" $name $detail]
  } else {
    puts [format "  %-32s FAIL  %s" $name $detail]
    incr failures
  }
}

proc target {name} {
  return [dict get $::targets($::level) $name]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

puts "Checking $odb_file against the $level targets"
source $settings_file
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# settings
puts "Settings ($settings_file)"
set max_layer [set ${level}::max_routing_layer]
verdict "max routing layer setting" [expr {$max_layer eq [target max_routing_layer]}] $max_layer
verdict "macro orientation setting" \
  [expr {[lsort [set ${level}::macro_orientations]] eq [lsort [target orientations]]}] \
  [set ${level}::macro_orientations]
if {$level eq "ldpc_part"} {
  set value [set ${level}::utilization]
  verdict "utilization setting" [expr {abs($value - [target utilization]) < 1e-6}] $value
  set value [set ${level}::aspect_ratio]
  verdict "aspect ratio setting" [expr {abs($value - [target aspect_ratio]) < 1e-6}] $value
  set value [set ${level}::link_ceiling]
  verdict "link ceiling setting" [expr {$value <= [target link_ceiling]}] $value
} else {
  foreach name {keepout_size keepout_height} {
    set value [set ${level}::$name]
    verdict "$name setting" [expr {abs($value - [target $name]) < 1e-6}] $value
  }
  set value [set ${level}::keepout_layers]
  verdict "keep-out layers setting" [expr {$value eq [target keepout_layers]}] $value
}

# Stop here when only the settings are asked for, as in the demonstration
# that off-target settings are refused
if {[info exists ::env(CHECK_SETTINGS_ONLY)]} {
  puts "Settings check of $level: $failures failed"
  exit [expr {$failures > 0}]
}

# outline and utilization
puts "Outline"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure "die" [format "%.3f x %.3f um" $width $height]
figure "cell area" [format "%.0f um2" $cell_area]
figure "macro area" [format "%.0f um2" $macro_area]
if {$level eq "ldpc_part"} {
  verdict "utilization" \
    [expr {abs($utilization - [target utilization]) <= [target utilization_tolerance]}] \
    [format "%.1f%% (%.0f +- %.0f)" [expr {100 * $utilization}] [expr {100 * [target utilization]}] \
      [expr {100 * [target utilization_tolerance]}]]
  set aspect [expr {$height / $width}]
  verdict "aspect ratio" [expr {abs($aspect - [target aspect_ratio]) <= [target aspect_tolerance]}] \
    [format "%.2f (%.1f +- %.1f)" $aspect [target aspect_ratio] [target aspect_tolerance]]
} else {
  figure "utilization" [format "%.1f%%" [expr {100 * $utilization}]]
}

# routing layers
puts "Routing layers"
set property [odb::dbStringProperty_find $block max_routing_layer]
set recorded [expr {$property eq "NULL" ? "none" : [$property getValue]}]
verdict "max routing layer in database" [expr {$recorded eq [target max_routing_layer]}] $recorded
# Signal pins stay within the routing layers; the supply pins stand where
# the level above connects (M6 straps of a partition, M9 under the bumps).
set highest ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$highest eq "" || [layer_number $layer] > [layer_number $highest]} {
        set highest $layer
      }
    }
  }
}
verdict "highest signal pin layer" [expr {[layer_number $highest] <= [layer_number [target max_routing_layer]]}] $highest

# macros
puts "Macros"
set bad_orientation {}
set off_grid {}
set outside {}
foreach inst $macros {
  set orientation [$inst getOrient]
  if {[lsearch -exact [target orientations] $orientation] < 0} {
    lappend bad_orientation "[$inst getName] $orientation"
  }
  lassign [$inst getLocation] x y
  if {$x % 54 != 0 || $y % 270 != 0} {
    lappend off_grid [$inst getName]
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
# Macros must not overlap each other within their halos, nor leave the core.
# The detailed placer's own check passes overlapping macros.
set halo [expr {round([target macro_halo] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set overlaps {}
set outside_core {}
set unplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend outside_core [$inst getName]
  }
  if {[lsearch -exact {FIRM LOCKED COVER FIXED} [$inst getPlacementStatus]] < 0} {
    lappend unplaced "[$inst getName] [$inst getPlacementStatus]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMax] + $halo > [$other xMin] && [$other xMax] + $halo > [$box xMin] \
        && [$box yMax] + $halo > [$other yMin] && [$other yMax] + $halo > [$box yMin]} {
      lappend overlaps "[[lindex $macros $first] getName] [[lindex $macros $second] getName]"
    }
  }
}
set macro_boxes {}
foreach macro $macros {
  set other [$macro getBBox]
  lappend macro_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
}
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach other $macro_boxes {
    lassign $other left bottom right top
    if {$x1 > $left && $right > $x0 && $y1 > $bottom && $top > $y0} {
      lappend covered [$inst getName]
    }
  }
}

figure "macros" [llength $macros]
verdict "fixed in place" [expr {[llength $unplaced] == 0}] [join [lrange $unplaced 0 3] ", "]
verdict "inside the core" [expr {[llength $outside_core] == 0}] [join [lrange $outside_core 0 3] ", "]
verdict "apart by their halos" [expr {[llength $overlaps] == 0}] [join [lrange $overlaps 0 1] "; "]
verdict "no cells on macros" [expr {[llength $covered] == 0}] "[llength $covered] [join [lrange $covered 0 2] ", "]"
verdict "orientations" [expr {[llength $bad_orientation] == 0}] [join [lrange $bad_orientation 0 3] ", "]
verdict "on placement grid" [expr {[llength $off_grid] == 0}] [join [lrange $off_grid 0 3] ", "]
verdict "inside the die" [expr {[llength $outside] == 0}] [join [lrange $outside 0 3] ", "]

# pin sides
puts "Pins"
proc expected_side {name} {
  if {$::level eq "ldpc_part"} {
    if {[string match west_* $name]} { return west }
    if {[string match east_* $name]} { return east }
    return south
  }
  if {[string match llr_* $name]} { return west }
  if {[string match dec_* $name]} { return east }
  if {[string match ahb_* $name]} { return north }
  return south
}
set misplaced {}
set north 0
set above_ceiling {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    incr pins
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    if {$side eq "north"} {
      incr north
    }
    if {$side ne [expected_side $name]} {
      lappend misplaced "$name on $side"
    }
    if {$level eq "ldpc_part" && $side in {west east} && [um [$box yMax]] >= [target link_ceiling]} {
      lappend above_ceiling $name
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
  }
}
figure "signal pins" $pins
verdict "pin sides" [expr {[llength $misplaced] == 0}] [join [lrange $misplaced 0 3] ", "]
if {$level eq "ldpc_part"} {
  set unmatched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match west_* $name]} {
      continue
    }
    set partner [$block findBTerm [string map {west_in_ east_out_ west_out_ east_in_} $name]]
    set here [lindex [$bterm getBPins] 0]
    set there [expr {$partner eq "NULL" ? "" : [lindex [$partner getBPins] 0]}]
    if {$here eq "" || $there eq "" || [[$here getBBox] yMin] != [[$there getBBox] yMin] \
        || [[[lindex [$here getBoxes] 0] getTechLayer] getName] ne [[[lindex [$there getBoxes] 0] getTechLayer] getName]} {
      lappend unmatched $name
    }
  }
  verdict "links face their neighbours" [expr {[llength $unmatched] == 0}] [join [lrange $unmatched 0 3] ", "]
  verdict "no pins on the north edge" [expr {$north == 0}] $north
  verdict "links below [target link_ceiling] um" [expr {[llength $above_ceiling] == 0}] \
    [join [lrange $above_ceiling 0 3] ", "]
}

# Every cell's supply pins must be on VDD and VSS. The grid's own check only
# follows the shapes of the nets, so a pin left off a net would pass it.
puts "Supplies"
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins on VDD and VSS" [expr {[llength $floating] == 0}] \
  "[llength $floating] [join [lrange $floating 0 2] ", "]"
foreach net_name {VDD VSS} {
  set failed [catch {check_power_grid -net $net_name} message]
  verdict "$net_name grid connected" [expr {!$failed}] [expr {$failed ? $message : ""}]
}

# keep-out
if {$level eq "ldpc_engine"} {
  puts "Keep-out"
  set property [odb::dbStringProperty_find $block keepout]
  if {$property eq "NULL"} {
    verdict "keep-out recorded" 0 "no keep-out in the database"
  } else {
    lassign [$property getValue] x0 y0 x1 y1
    figure "keep-out" [format "%.3f %.3f to %.3f %.3f um" [um $x0] [um $y0] [um $x1] [um $y1]]
    set partition_south [um [$die yMax]]
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "ldpc_part"} {
        set partition_south [expr {min($partition_south, [um [[$inst getBBox] yMin]])}]
      }
    }
    verdict "keep-out size" [expr {abs([um [expr {$x1 - $x0}]] - [target keepout_size]) < 0.01 \
      && abs([um [expr {$y1 - $y0}]] - [target keepout_size]) < 0.01}] \
      [format "%.3f x %.3f um" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
    verdict "keep-out height" [expr {abs([um $y0] - $partition_south - [target keepout_height]) < 0.01}] \
      [format "%.3f um above the partitions" [expr {[um $y0] - $partition_south}]]
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend inside [$inst getName]
      }
    }
    verdict "no cells in the keep-out" [expr {[llength $inside] == 0}] [join [lrange $inside 0 3] ", "]
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer [target keepout_layers] {
      if {[lsearch -exact $blocked $layer] < 0} {
        lappend missing $layer
      }
    }
    verdict "routing blocked on [lindex [target keepout_layers] 0] to [lindex [target keepout_layers] end]" \
      [expr {[llength $missing] == 0}] [join $missing ", "]
    set shapes {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [lsearch -exact [target keepout_layers] [$layer getName]] < 0} {
            continue
          }
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend shapes "[$net getName] [$layer getName]"
          }
        }
      }
    }
    verdict "no M1 to M7 shapes in the keep-out" [expr {[llength $shapes] == 0}] \
      [join [lrange [lsort -unique $shapes] 0 3] ", "]
  }
}

# scan chains, traced in the database from each scan_in
puts "Scan chains"
set package [open rtl/ldpc_pkg.sv]
regexp {SCAN_CHAINS\s*=\s*([0-9]+)} [read $package] -> chain_count
close $package
# The next scan flop on a net, looking through repair buffers and inverters
proc next_scan_flop {net} {
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# The cell a flop's clock comes from, through buffers, inverters and clock
# gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port"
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

set lengths {}
set bad_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} {
      break
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  # A segment ends on no synchronizer stage, and in the engine on a flop
  # of the core clock, which clocks the lockup latch behind it.
  if {$last ne ""} {
    set source [clock_source $last]
    if {[string match -nocase *sync* [$last getName]] ||
        ($level eq "ldpc_engine" && $source ne "u_test_clock_unit/u_core_mux/u_mux")} {
      lappend bad_ends "[$last getName] ($source)"
    }
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
figure "chains" $chain_count
figure "segment length" "$shortest to $longest flops"
verdict "every chain stitched" [expr {$shortest > 0}] "[llength [lsearch -all $lengths 0]] empty"
verdict "balance" [expr {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest}] \
  [format "%.1f%% (at most %.0f%%)" [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100}] \
    [expr {100 * $chain_balance}]]
verdict "segment ends" [expr {[llength $bad_ends] == 0}] \
  "[llength $bad_ends] on a synchronizer or off the core clock[expr {[llength $bad_ends] ? ": [join [lrange $bad_ends 0 2] {, }]" : ""}]"

# A whole chain runs through the top's segment and four partition segments
set part_chains [file join [file dirname [file dirname $chain_file]] .. ldpc_part scan chains.txt]
set engine_chains [file join [file dirname [file dirname $chain_file]] .. ldpc_engine scan chains.txt]
proc longest_segment {file} {
  if {![file exists $file]} {
    return 0
  }
  set longest 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain \S+ \S+ \S+ ([0-9]+)} $line -> length]} {
      set longest [expr {max($longest, $length)}]
    }
  }
  close $handle
  return $longest
}
if {$level eq "ldpc_part"} {
  set whole [expr {4 * $longest + [longest_segment $engine_chains]}]
} else {
  set whole [expr {$longest + 4 * [longest_segment $part_chains]}]
}
verdict "whole chain" [expr {$whole <= $max_chain_flops}] "$whole flops (at most $max_chain_flops)"

if {$failures > 0} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
