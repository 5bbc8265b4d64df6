# Flat timing of the engine and its partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef $::env(FLAT_PART_SPEF)
set report $::env(FLAT_REPORT)
set tree_built [expr {[info exists ::env(FLAT_TREE_BUILT)] ? $::env(FLAT_TREE_BUILT) : 1}]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
set parts {u_part0 u_part1 u_part2 u_part3}

proc refuse {message} {
  global mode corner
  puts "flat_timing: $mode $corner: REFUSED: $message"
  exit 2
}

# check the run and its inputs
puts "flat_timing: $mode $corner: starting"
if {$mode ni {func shift capture}} {
  refuse "unknown mode $mode"
}
if {$corner ni {SS FF}} {
  refuse "unknown corner $corner"
}
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
} else {
  set sdc constraints/ldpc_engine.$mode.sdc
}
foreach file [list $engine_netlist $engine_spef $part_netlist $part_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    refuse "missing or empty input $file"
  }
}

# The platform's suppression file is written for openroad, which names
# the tool in each suppression.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

# read the corner's cells
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}

# The memories have a typical view only, which serves every corner.
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# read both netlists
puts "flat_timing: $mode $corner: reading $part_netlist and $engine_netlist"
if {[catch {
  read_verilog $part_netlist
  read_verilog $engine_netlist
  link_design -no_black_boxes ldpc_engine
} message]} {
  refuse "the netlists do not link: $message"
}
foreach part $parts {
  set cell [get_cells -quiet $part]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "ldpc_part"} {
    refuse "no ldpc_part instance $part in $engine_netlist"
  }
}
set instances [llength [get_cells -hierarchical *]]
puts "flat_timing: $mode $corner: linked $instances instances"

# read each level's parasitics
puts "flat_timing: $mode $corner: reading $engine_spef, and $part_spef for each partition"
sta::redirect_string_begin
set failed [catch {
  read_spef $engine_spef
  foreach part $parts {
    read_spef -path $part $part_spef
  }
  report_parasitic_annotation
} message]
set text [sta::redirect_string_end]
if {$failed} {
  refuse "read_spef stopped: $message"
}
set spef_warnings [regexp -all -line {^Warning} $text]
foreach line [lrange [regexp -all -inline -line {^Warning.*$} $text] 0 4] {
  puts "  $line"
}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  refuse "can't read the annotation report"
}

# A driver without a load (an unused input, a dangling repair buffer) has
# no wire in either SPEF, so only loaded drivers count against the limit.
# A name that can't be looked up counts as loaded.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  # an output on no net (the tree builder's dummy loads) drives nothing
  if {$net eq "NULL" || [llength $net] == 0} {
    return 0
  }
  if {[llength $net] != 1} {
    return 1
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next] && !$loaded} {
    set other [$pins next]
    set direction [get_property $other direction]
    if {[$other is_top_level_port]} {
      set loaded [expr {$direction eq "output"}]
    } else {
      set loaded [expr {[$other is_leaf] && $direction eq "input"}]
    }
  }
  $pins finish
  return $loaded
}

# count the loaded drivers, partly annotated ones among them
set loaded $partial
set unloaded 0
set examples {}
if {$unannotated + $partial > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]

  # The listing names the unannotated drivers, then the partly annotated
  # ones, each of those followed by its loads on deeper lines.
  set section ""
  foreach line [split $listing "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend examples $name
    } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
      set name [string trim $line]
      if {[has_load $name]} {
        incr loaded
        lappend examples $name
        if {$loaded > $unannotated_limit && [llength $examples] >= 10} {
          break
        }
      } else {
        incr unloaded
      }
    }
  }
  if {$section eq ""} {
    refuse "can't read the list of unannotated drivers"
  }
}
if {$loaded > $unannotated_limit} {
  puts "flat_timing: $mode $corner: drivers without parasitics in full, for example:"
  foreach name [lrange $examples 0 9] {
    puts "  [string trim $name]"
  }
  refuse "at least $loaded loaded drivers lack parasitics in full ($unannotated unannotated, $partial partly), against a limit of $unannotated_limit"
}
puts "FIGURE flat_annotation $mode $corner unannotated_loaded $loaded unannotated_unloaded $unloaded partial $partial spef_warnings $spef_warnings"

# The functional SDC holds scan_en by case analysis only under sign-off,
# and flat timing judges each mode as sign-off does.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $tree_built

# read the mode's constraints
puts "flat_timing: $mode $corner: reading $sdc"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  puts $text
}
if {$failed} {
  refuse "$sdc stopped: $message"
}

# Every warning while the constraints are read is an object that matched
# nothing or a command that was dropped.
set sdc_warnings [regexp -all -line {^Warning} $text]
if {$sdc_warnings > 0} {
  refuse "$sdc gave $sdc_warnings warnings"
}

# The engine's margins derate the engine's memories only. The partitions'
# register files also have a typical view, so they get the partition's own
# 10% as well.
set register_files [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Before the tree the clocks stay ideal, as in the flow's placement.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# measure both checks
puts "flat_timing: $mode $corner: timing"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    refuse "no constrained path or an unreadable slack ($value)"
  }
}
set figures [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts "FIGURE flat_timing $mode $corner $figures"

# write the worst paths
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Flat timing of ldpc_engine, $mode at $corner"
puts $file "engine $engine_netlist $engine_spef"
puts $file "partition $part_netlist $part_spef ([join $parts {, }])"
puts $file "constraints $sdc, clocks [expr {$tree_built ? {propagated} : {ideal}}]"
puts $file "$figures"
close $file
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
puts "flat_timing: $mode $corner: wrote $report"

# judge setup and hold
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "flat_timing: $mode $corner: PASS"
  exit 0
}
puts "flat_timing: $mode $corner: FAIL"
exit 1
