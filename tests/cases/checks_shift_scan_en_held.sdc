# =============================================================================
# checks_shift_scan_en_held.sdc : scan_en held at 1 on the port
# =============================================================================

# This holds every clock gate's test enable at 1 as well, so OpenSTA passes
# no clock through the gates.
set_case_analysis 1 [get_ports scan_en]
