# =============================================================================
# func.sdc : sign-off constraints of the functional mode
# =============================================================================

source [file join [file dirname [info script]] lhotse_sbuf.sdc]

# Functional mode: scan_en is tied low by the integration, so scan shift
# paths and the clock gates' test enables take no part in this mode.
set_case_analysis 0 [get_ports scan_en]
