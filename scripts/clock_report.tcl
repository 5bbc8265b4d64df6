# Clock tree report

source [file join [file dirname [info script]] .. flow common.tcl]

set odb_file $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Late clock arrival at a pin, in ps, or nothing where the clock does not reach
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# load the database at one corner
puts "Reading $odb_file at $corner"
if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
read_libraries $corner
read_db $odb_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  puts "Reading $spef_file"
  read_spef $spef_file
} else {
  puts "Estimating wires from the placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack -max
set block [ord::get_db_block]

# A built tree leaves the clock port with a root buffer or two. Without a
# tree, the port drives every register and gate directly.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clock port clk"
}
set port_loads [llength [[$port getNet] getITerms]]
puts "Clock port clk drives $port_loads pins"
if {$port_loads > 4} {
  fail "no clock tree: the port clk drives $port_loads pins"
}

# sort the clock pins into registers and memories
set register_pins {}
set macro_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins [$inst getName] $pin
  } else {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0 || [dict size $macro_pins] == 0} {
  fail "found [llength $register_pins] register and [dict size $macro_pins] memory clock pins"
}

# insertion delay and skew at the registers
set register_arrivals {}
set unclocked 0
foreach pin $register_pins {
  set value [arrival $pin]
  if {$value eq ""} {
    incr unclocked
  } else {
    dict set register_arrivals [get_full_name $pin] $value
  }
}
if {$unclocked > 0} {
  fail "$unclocked register clock pins have no clock arrival"
}
lassign [spread [dict values $register_arrivals]] first average last
puts [format "FIGURE clock %s registers %d latency_ps min %.1f mean %.1f max %.1f skew_ps %.1f" \
  $corner [dict size $register_arrivals] $first $average $last [expr {$last - $first}]]

# each memory against the registers in the fan-in of its inputs
puts "Offset of each memory's clock from the registers that drive it (mean, earliest, latest)"
puts [format "%-44s %9s %9s %9s %9s %9s" memory clock_ps registers mean_ps first_ps last_ps]
set macro_arrivals {}
set offsets {}
set late 0
foreach macro [lsort [dict keys $macro_pins]] {
  set values {}
  foreach pin [dict get $macro_pins $macro] {
    set value [arrival $pin]
    if {$value eq ""} {
      fail "$macro: [get_full_name $pin] has no clock arrival"
    }
    lappend values $value
  }
  set clock [mean $values]
  lappend macro_arrivals {*}$values

  set drivers {}
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $register_arrivals $name]} {
      lappend drivers [dict get $register_arrivals $name]
    }
  }
  if {[llength $drivers] == 0} {
    fail "$macro: no register drives its inputs"
  }
  lassign [spread $drivers] earliest driver_mean latest
  set offset [expr {$clock - $driver_mean}]
  lappend offsets $offset
  if {$offset >= 0} {
    incr late
  }
  puts [format "%-44s %9.1f %9d %9.1f %9.1f %9.1f" $macro $clock [llength $drivers] $offset \
    [expr {$clock - $earliest}] [expr {$clock - $latest}]]
}
lassign [spread $macro_arrivals] first average last
puts [format "FIGURE clock %s macros %d latency_ps min %.1f mean %.1f max %.1f skew_ps %.1f" \
  $corner [dict size $macro_pins] $first $average $last [expr {$last - $first}]]
lassign [spread $offsets] first average last
puts [format "FIGURE clock %s macro_offset_ps min %.1f mean %.1f max %.1f" $corner $first $average $last]

# The memories' input hold relies on their clock leading their registers
if {$late > 0} {
  fail "$late memories are clocked at or after the mean of their registers"
}
puts "Clock report of $odb_file at $corner complete"
