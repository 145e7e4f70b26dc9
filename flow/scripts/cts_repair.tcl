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
# Long star nets are split or their buffer moved to its loads, then delay
# buffers that leave whole branches late are taken out (clock_tune.tcl).
# The SDC is read again afterwards, since the port budgets count from the
# tree's mean arrival.
source [file join [file dirname [info script]] clock_tune.tcl]
clock_tune::run
estimate_parasitics -placement
clock_tune::trim
detailed_placement
utl::info FLW 978 "Placement violations after tree tuning [check_placement -verbose]."
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# -----------------------------------------------------------------------------
# Setup, then hold, at both corners
# -----------------------------------------------------------------------------
# scan_en is free in this SDC, so shift paths get hold repair too. The SRAM
# inputs need 50 ps of hold at every corner, which the Liberty view carries.
# The hold repair gets a raised buffer limit and an iteration bound (which
# it ran past on run C2), and the endpoints that it leaves get a delay
# buffer each by hold_patch.tcl.
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations $::env(CTS_HOLD_MAX_ITERATIONS) -max_buffer_percent 30
source [file join [file dirname [info script]] hold_patch.tcl]
hold_patch::run $::env(HOLD_SLACK_MARGIN) $::env(HOLD_PATCH_SETUP_ROOM) $::env(HOLD_PATCH_PASSES) \
  $::env(HOLD_PATCH_BUFFER)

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
