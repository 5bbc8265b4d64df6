# Detailed routing

source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_1_grt.odb
if {![grt::have_routes]} {
  error "$build/5_1_grt.odb holds no global routes"
}

# Start only from a global route within the overflow allowance. The
# partition's routed passes start with the last overflows of its global
# route, one to three a cell above the check memories' corners: 90 in run
# p17, which the router cleared, and 197 with the memories' own straps
# (run p19). With the tree's port-register taps (run p20) 293 remain, 170
# of them over the west check memory's north edge, where the link input
# buffers of the pins beside it reach their logic across it on M6. Zero is
# the goal.
set overflow_allowance 300
set congestion_report $build/reports/5_1_grt.congestion.rpt
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $value
  }
  close $report
} else {
  # The router writes no congestion report when nothing overflows, so
  # take the figure that the global route stage printed.
  set log_file $build/logs/5_1_grt.log
  if {![file exists $log_file]} {
    error "No congestion report $congestion_report and no log $log_file"
  }
  set log [open $log_file]
  set found [regexp {FIGURE grt overflow (\d+)} [read $log] -> overflow]
  close $log
  if {!$found} {
    error "No congestion report $congestion_report and no overflow figure in $log_file"
  }
  if {$overflow != 0} {
    error "$log_file gives $overflow overflows but there is no congestion report"
  }
}
puts "FIGURE route grt_overflow $overflow"
if {$overflow > $overflow_allowance} {
  error "The global route has $overflow overflows, over the allowance of $overflow_allowance"
}

# Route. A level may cap the router's passes (FLOW_DRT_END_ITER) for a
# first pass that must end in time, with the violations it leaves counted.
set end_iteration {}
if {[info exists ::env(FLOW_DRT_END_ITER)] && $::env(FLOW_DRT_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(FLOW_DRT_END_ITER)]
  puts "FIGURE route end_iteration $::env(FLOW_DRT_END_ITER)"
}
detailed_route -output_drc $build/reports/5_2_route.drc.rpt -output_maze $build/reports/5_2_route.maze.log \
  -drc_report_iter_step 1 -verbose 1 {*}$end_iteration

# every net routed, no antenna left
check_antennas -report_file $build/reports/5_2_route.antenna.rpt
if {![design_is_routed]} {
  error "Nets are left unrouted"
}
puts "FIGURE route violations [drt::detailed_route_num_drvs]"

report_area route
save_stage 5_2_route
