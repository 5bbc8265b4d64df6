# Shift phase spacing of the test clock unit

set corner $::env(PHASE_CORNER)
set netlist $::env(PHASE_NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "  %-28s pass  %s" $name $detail]
  } else {
    puts [format "  %-28s FAIL  %s" $name $detail]
    incr failures
  }
}

proc figure {name value} {
  global corner
  puts [format "FIGURE phase_%s_%s %.3f" $corner $name $value]
}

# read the corner's cells
puts "Checking the phase spacing of $netlist at $corner"
if {[lsearch {SS TT FF} $corner] < 0} {
  puts "Unknown corner $corner"
  exit 1
}
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# read the engine, with the partitions as black boxes
read_verilog $netlist
link_design ldpc_engine

# Take each phase where it enters its level's mode mux. The mode muxes
# drive the levels' clock trees, which the netlist does not have yet.
set phase_pins [list u_test_clock_unit/u_core_mux/u_mux/B1]
for {set part 0} {$part < 4} {incr part} {
  lappend phase_pins "u_test_clock_unit/g_part\\\[$part\\\].u_mode_mux/u_mux/B1"
}
foreach name $phase_pins {
  if {[llength [get_pins -quiet $name]] != 1} {
    puts "No pin $name in $netlist"
    exit 1
  }
}

# count the delay cells of each step
for {set step 1} {$step <= 4} {incr step} {
  set cells [get_cells -quiet "u_test_clock_unit/g_step\\\[$step\\\].g_cell*/u_buffer"]
  set step_cells($step) [llength $cells]
  if {$step_cells($step) == 0} {
    puts "No delay cells in step $step of $netlist"
    exit 1
  }
}

# clock the engine in shift
create_clock -name clk_test -period 5000 -waveform {0 2500} [get_ports clk_test]
set_propagated_clock [get_clocks clk_test]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_test]
set_case_analysis 1 [get_ports test_mode]

# Hold the test muxes on the line at their select pins instead of at
# scan_en. With a constant enable, the ICG of this Liberty keeps only its
# falling arc from CLK to GCLK, so no rising edge would pass the gate.
set_case_analysis 1 [get_pins u_test_clock_unit/g_part*.u_test_mux/u_invert/A]
set_case_analysis 1 [get_pins u_test_clock_unit/g_part*.u_test_mux/u_mux/B2]

# Update the timing before any pin is read, since this OpenSTA crashes on a
# pin arrival asked for first.
sta::find_timing -full_update

proc arrival {phase edge bound} {
  set pin [get_pins [lindex $::phase_pins $phase]]
  set value [get_property $pin arrival_${bound}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "No $edge arrival at [get_full_name $pin]"
    exit 1
  }
  return [expr {$value / 1000.0}]
}

# report the phases, late arrivals without derates being the nominal ones
puts "Phases at $corner, nominal (ns)"
puts [format "  %-6s %6s %8s %8s %6s %6s" phase cells rise fall high step]
for {set phase 0} {$phase <= 4} {incr phase} {
  set rise($phase) [arrival $phase rise max]
  set fall($phase) [arrival $phase fall max]
  set high($phase) [expr {$fall($phase) - $rise($phase)}]
  if {$phase == 0} {
    puts [format "  %-6d %6s %8.3f %8.3f %6.3f" $phase - $rise($phase) $fall($phase) $high($phase)]
    continue
  }
  set spacing($phase) [expr {$rise($phase) - $rise([expr {$phase - 1}])}]
  puts [format "  %-6d %6d %8.3f %8.3f %6.3f %6.3f" $phase $step_cells($phase) $rise($phase) \
    $fall($phase) $high($phase) $spacing($phase)]
}
for {set phase 0} {$phase <= 4} {incr phase} {
  figure ${phase}_ns $rise($phase)
  figure high_${phase}_ns $high($phase)
  if {$phase > 0} {
    figure step_${phase}_ns $spacing($phase)
  }
}

# find the closest rising edges within one test cycle
set period 5.0
set edges [lsort -real [lmap phase {0 1 2 3 4} {expr {fmod($rise($phase), $period)}}]]
lappend edges [expr {[lindex $edges 0] + $period}]
set closest $period
for {set index 0} {$index < 5} {incr index} {
  set closest [expr {min($closest, [lindex $edges $index+1] - [lindex $edges $index])}]
}
puts [format "  closest rising edges %.3f ns apart" $closest]
figure closest_edges_ns $closest

# A step can only be sized in whole cells of about 55 ps at TT, so the
# nearest count leaves it within half a cell of 1.0 ns.
set step_target 1.000
set step_tolerance 0.028
if {$corner eq "TT"} {
  for {set phase 1} {$phase <= 4} {incr phase} {
    set error [expr {$spacing($phase) - $step_target}]
    verdict "step $phase" [expr {abs($error) <= $step_tolerance}] \
      [format "%.3f ns, %+.0f ps from 1.0 ns (tolerance %.0f ps)" $spacing($phase) [expr {$error * 1000.0}] \
      [expr {$step_tolerance * 1000.0}]]
  }
}

# add the project's derates and uncertainties
source constraints/ldpc_engine.margins.sdc
set margins_file [open constraints/ldpc_engine.margins.sdc]
set margins [read $margins_file]
close $margins_file
if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $margins -> hold_margin]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+)} $margins -> setup_margin]} {
  puts "No clock uncertainty in constraints/ldpc_engine.margins.sdc"
  exit 1
}
set hold_margin [expr {$hold_margin / 1000.0}]
set setup_margin [expr {$setup_margin / 1000.0}]
sta::find_timing -full_update

# The lockup latch before phase p is clocked by phase p-1 and opens when it
# falls. Phase p must rise before that, and the latch's output must reach
# phase p's next rising edge. The whole path is derated, common part too.
puts "Lockup windows at $corner, with derates and uncertainty (ns)"
for {set phase 1} {$phase <= 4} {incr phase} {
  set launch [expr {$phase - 1}]
  set hold [expr {[arrival $launch fall min] - [arrival $phase rise max] - $hold_margin}]
  set setup [expr {[arrival $phase rise min] + $period - [arrival $launch fall max] - $setup_margin}]
  figure crossing_${phase}_hold_ns $hold
  figure crossing_${phase}_setup_ns $setup
  verdict "crossing $launch to $phase hold" [expr {$hold >= 0.0}] [format "%.3f ns" $hold]
  verdict "crossing $launch to $phase setup" [expr {$setup >= 0.0}] [format "%.3f ns" $setup]
}

# The chains' return leaves u_part3 on phase 4 and is taken on the falling
# edge of phase 0. Phase 4 must rise after that edge and before the next.
set hold [expr {[arrival 4 rise min] - [arrival 0 fall max] - $hold_margin}]
set setup [expr {[arrival 0 fall min] + $period - [arrival 4 rise max] - $setup_margin}]
figure return_hold_ns $hold
figure return_setup_ns $setup
verdict "return hold" [expr {$hold >= 0.0}] [format "%.3f ns" $hold]
verdict "return setup" [expr {$setup >= 0.0}] [format "%.3f ns" $setup]

if {$failures > 0} {
  puts "Phase spacing at $corner: $failures checks failed"
  exit 1
}
puts "Phase spacing at $corner: every check passed"
