# =============================================================================
# cts_repair.tcl : SRAM clocks, constraints and repair after the tree
# =============================================================================

source [file join [file dirname [info script]] sram_clock_connect.tcl]

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only now. SDC_FILE is gone by this stage, so the path comes in
# CTS_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree tuning
# -----------------------------------------------------------------------------
# The branches below the trunk's taps are balanced on global-route
# parasitics, which put the write ports' trees 20 to 60 ps later than the
# placement estimate, and then the early subtrees inside each branch are
# raised (clock_tune.tcl). Derates are left out while balancing.
# The routes serve only the estimate, and global routing runs again in its
# own stage.
source [file join [file dirname [info script]] leaf_move.tcl]
leaf_move::reassign $::env(LEAF_OUTLIER_UM)
if { [leaf_move::run $::env(LEAF_MOVE_UM)] > 0 } {
  detailed_placement
}
source [file join [file dirname [info script]] clock_tune.tcl]
unset_timing_derate
global_route -allow_congestion
estimate_parasitics -global_routing
clock_tune::balance { global_route -start_incremental } {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
clock_tune::raise_early { global_route -start_incremental } {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
detailed_placement
utl::info FLW 978 "Placement violations after tree tuning [check_placement -verbose]."

# -----------------------------------------------------------------------------
# Constraints against the tuned tree
# -----------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival, so the SDC is read
# again once the tree is final.
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains in clock-tree order, and their port buffers
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
port_buffers::run $::env(PORT_BUFFER_CELL)
detailed_placement
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# -----------------------------------------------------------------------------
# Setup, then hold, at both corners
# -----------------------------------------------------------------------------
# scan_en is free in this SDC, so the shift paths and the paths from scan_en
# to the scan-enable pins and clock-gate test enables, which the shift mode
# times, get hold repair too. The SRAM inputs need 50 ps of hold at every
# corner, which the Liberty view carries.
# The hold repair gets a raised buffer limit and an iteration bound (which
# it ran past on run C2), and the endpoints that it leaves get a delay
# buffer each by hold_patch.tcl. The inputs get their delay at the pins
# first (port_hold.tcl), one chain for all loads of each input.
repair_timing_helper -setup
source [file join [file dirname [info script]] port_hold.tcl]
port_hold::run $::env(HOLD_SLACK_MARGIN) $::env(HOLD_PATCH_SETUP_ROOM) $::env(PORT_HOLD_CELL) \
  $::env(PORT_HOLD_MAX_STAGES)
detailed_placement
estimate_parasitics -placement

repair_timing_helper -hold -max_iterations $::env(CTS_HOLD_MAX_ITERATIONS) -max_buffer_percent 30
source [file join [file dirname [info script]] hold_patch.tcl]
hold_patch::run $::env(HOLD_SLACK_MARGIN) $::env(HOLD_PATCH_SETUP_ROOM) $::env(HOLD_PATCH_PASSES) \
  $::env(HOLD_PATCH_BUFFER)
# Scan inputs run from the pins to the first register of each chain, on
# long wires whose delay the estimates read short (run F3), so they get a
# margin of their own.
hold_patch::run $::env(SCAN_IN_HOLD_MARGIN) $::env(HOLD_PATCH_SETUP_ROOM) $::env(HOLD_PATCH_PASSES) \
  $::env(HOLD_PATCH_BUFFER) [get_ports scan_in*]

detailed_placement
utl::info FLW 965 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set paths $::env(REPORTS_DIR)/4_cts_paths.rpt
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    utl::info FLW 966 [format "Worst %s slack at the %s corner %.1f" $delay $corner [get_property $path slack]]
  }
}
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 1 >> $paths
report_design_area
