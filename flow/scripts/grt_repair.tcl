# =============================================================================
# grt_repair.tcl : repair with global-route parasitics, hold bounded
# =============================================================================
# Takes the place of the flow's own repair at global route
# (SKIP_INCREMENTAL_REPAIR = 1). The steps are the flow's: repair_design,
# setup, hold, each followed by legalization and an incremental route. On
# the first tree the hold repair stopped improving its worst endpoint for
# over 1,000 iterations (run G1). It is given GRT_HOLD_MAX_ITERATIONS and a
# raised buffer limit, although the iteration bound did not stop it after
# the tree (run C2), and hold_patch.tcl mends the endpoints that it leaves.
# As after the tree, scan_en is free in the SDC, so the repair sees its paths
# to the scan-enable pins. Slew and capacitance are repaired once more after
# the last route.
# Whatever is left is reported here and judged by sign-off.

# The incremental routes may end with overflow, since the next repair moves
# cells again. On run F9 the route after the first design repair (800
# buffers) stopped with GRT-0116 on 5 gcells of write port 0 with an
# overflow of 1 each, where the full route had reached none after 16
# congestion iterations. The overflow of the last route is judged below.
proc grt_repair_route { report } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$report
}

proc grt_repair_overflow { report } {
  set file $::env(REPORTS_DIR)/$report
  if { ![file exists $file] } {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design_helper
grt_repair_route congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations $::env(GRT_HOLD_MAX_ITERATIONS) -max_buffer_percent 30
source [file join [file dirname [info script]] hold_patch.tcl]
hold_patch::run $::env(HOLD_SLACK_MARGIN) $::env(HOLD_PATCH_SETUP_ROOM) $::env(HOLD_PATCH_PASSES) \
  $::env(HOLD_PATCH_BUFFER)
# Scan inputs run from the pins to the first register of each chain, on
# long wires whose delay the estimates read short (run F3), so they get a
# margin of their own.
hold_patch::run $::env(SCAN_IN_HOLD_MARGIN) $::env(HOLD_PATCH_SETUP_ROOM) $::env(HOLD_PATCH_PASSES) \
  $::env(HOLD_PATCH_BUFFER) [get_ports scan_in*]
grt_repair_route congestion_post_repair_timing.rpt

# Slew and capacitance once more, on the routes that the hold buffers and
# the last incremental route left: on run F4 that route had lengthened one
# bank net (g_bank[3].u_bank/place5050/A, 367.8 ps at SS against 320 ps on
# its global-route parasitics, 0.4395 ns once routed), which went to
# detailed routing unrepaired and stayed open at sign-off. Repeated on F4's
# global-route database, this step found 14 nets within the slew margin
# and left none.
estimate_parasitics -global_routing
utl::info FLW 821 "Pins over the slew limit before the last design repair: [sta::max_slew_violation_count], over the capacitance limit: [sta::max_capacitance_violation_count]"
repair_design_helper
grt_repair_route congestion_post_repair_slew.rpt

# Detailed routing starts with no overflow: where the last incremental route
# left some, the whole design is routed again with the congestion iterations
# of the first route, and that route stops the flow if it ends congested.
set overflow [grt_repair_overflow congestion_post_repair_slew.rpt]
utl::info FLW 835 "Congested gcells after the last incremental route: $overflow"
if { $overflow > 0 } {
  global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_reroute.rpt
  utl::info FLW 836 "Design routed again: congested gcells [grt_repair_overflow congestion_post_repair_reroute.rpt]"
}

estimate_parasitics -global_routing
utl::info FLW 822 "Pins over the slew limit after the last design repair: [sta::max_slew_violation_count], over the capacitance limit: [sta::max_capacitance_violation_count]"
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    utl::info FLW 981 [format "Worst %s slack at the %s corner after global-route repair %.1f" \
                         $delay $corner [get_property $path slack]]
  }
}
report_tns -max -digits 1
report_design_area
