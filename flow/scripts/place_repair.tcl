# =============================================================================
# place_repair.tcl : setup repair on the placed design
# =============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Setup is judged at the slow corner, hold at the fast one.
set paths $::env(REPORTS_DIR)/3_place_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 1 > $paths
report_checks -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
report_design_area
