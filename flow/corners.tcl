# Shared setup after placement

# Setup is repaired at SS and hold at FF, so the stages after the tree load
# both corners. The memories have a typical view only, which serves both.
proc read_corner_libraries {corners} {
  global platform level macro_masters
  source $platform/liberty_suppressions.tcl

  # The FF release of the RVT gates has arcs that the SS release lacks, and
  # each one is reported in words that the stage check takes for an SDC miss.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
          OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
      }
    }
    foreach macro $macro_masters($level) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Load a database at SS and FF. Once the tree is built, the SDC counts the
# port delays from the registers' mean clock arrival.
proc load_corners {odb {tree_built 1}} {
  global platform
  puts "Loading $odb at SS and FF"
  read_corner_libraries {SS FF}
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  layer_rc
  clock_wire_rc
  set_routing_layers -signal [setting min_routing_layer]-[setting max_routing_layer]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# The flow SDC times scan_en at 30% of the functional cycle, so that the scan
# paths get hold repair. Into a clock gate that budget can't be met, since
# the gate is clocked near the root of the tree, and repair then gives up on
# every other path. Sign-off holds scan_en in func and gives it the 5 ns test
# cycle in shift, so the flow drops only those setup checks.
proc release_scan_enable {} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    error "No clock gates found"
  }
  set_false_path -setup -from [get_ports scan_en] -to [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# The wire values of each layer as extracted from the level's last routed
# database (scripts/fit_layer_rc.py), in place of the platform's correlation
# values: on partition p20 the extraction gave 11 to 27% more capacitance
# per um than those on the same routes, and the global route's repair read
# the partition's setup about 55 ps better than the extracted wires.
set corners_dir [file dirname [file normalize [info script]]]
# The placement estimate (estimate_parasitics -placement) takes one value
# for every signal wire: the platform's 0.173 fF/um against 0.206 fF/um on
# average over the fitted M2 to M5 (partition p20c), so it too takes the
# fitted layers' average.
proc layer_rc {} {
  global corners_dir level
  source [file join $corners_dir $level layer_rc.tcl]
  set_wire_rc -signal -layers {M2 M3 M4 M5}
}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 (M5 has 19 ohm/um).
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Setup at SS and hold at both corners
proc report_corners {tag} {
  global build
  set line [format "FIGURE %s wns_ps %.1f tns_ps %.1f" $tag \
    [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
  foreach corner {SS FF} {
    append line [format " hold_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  }
  append line [format " hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  puts $line
  report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $build/reports/$tag.setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
    > $build/reports/$tag.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/$tag.electrical.rpt
}

# Same cell choices as placement, with the scan flops free to be sized
proc set_cell_choices {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
  unset_dont_use {SDFH*}
}

# The platform bars every *xp* cell, the delay cells among them. Hold
# repair gets them back, since they give more delay for their area than
# buffers do.
proc with_hold_cells {body} {
  unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
  uplevel 1 $body
  set_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
}

# Buffers that hold repair has added so far
proc report_hold_cells {tag} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  puts "FIGURE $tag hold_buffers $count"
}

# Over the memories only M5 and M6 are free, and they carry every net that
# crosses a memory column. The lower layers keep the platform's allowance
# for pin access, which the upper ones don't need there. The global-route
# stage and the routing probe share these.
proc routing_allowances {} {
  set_routing_layers -clock M4-[setting max_routing_layer]
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M6 0.10
}

# Overflow of a global route's congestion report: the total, by layer and
# by 20 um square, from the report's own lines. Refuses a report it can't
# read whole.
proc overflow_summary {report_path tag} {
  if {![file exists $report_path]} {
    error "No congestion report $report_path"
  }
  set file [open $report_path]
  set text [read $file]
  close $file
  set total 0
  set by_square [dict create]
  set entries 0
  foreach {match overflow x0 y0} [regexp -all -inline \
      {overflow:(\d+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\)} $text] {
    incr total $overflow
    incr entries
    set key "[expr {int($x0 / 20) * 20}] [expr {int($y0 / 20) * 20}]"
    dict incr by_square $key $overflow
  }
  if {$entries != [regexp -all {violation type:} $text]} {
    error "Congestion report $report_path: $entries of [regexp -all {violation type:} $text] entries read"
  }
  puts "FIGURE $tag overflow $total"
  set squares [lsort -integer -decreasing -index 1 [lmap {key value} $by_square {list $key $value}]]
  foreach entry [lrange $squares 0 9] {
    lassign $entry key value
    puts [format "%s overflow at x %s y %s um (20 um square): %d" $tag {*}$key $value]
  }
  return $total
}
