# =============================================================================
# layer_rc.tcl : layer parasitics with the grid layers
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, in the middle of the M4 to M7 span that
# the tree routes on. The platform's clock value of 51 ohm/um is nearly three
# times M5's.
set_wire_rc -clock -layer M5
