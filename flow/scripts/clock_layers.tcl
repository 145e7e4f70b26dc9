# =============================================================================
# clock_layers.tcl : clock nets routed on M4 and above
# =============================================================================
# The tree is built and tuned with clock wires estimated on M5
# (layer_rc.tcl: set_wire_rc -clock -layer M5, 19 ohm/um), while global
# routing was free to put them on M2 and M3 (46 and 36 ohm/um). On the global
# route of commit 70aeefb's tree plus this flow's hold and slew margins, three
# register clock pins read 79.5 to 82.2 ps of slew at TT against 60 ps, at the
# far ends of leaf nets whose other pins read 47 ps
# (g_bank[5].u_bank/read_data[91] on clknet_4_6__leaf_g_bank[5].u_bank/_143_,
# 11 registers over 42 um). Clock nets are therefore kept to
# CLOCK_MIN_ROUTING_LAYER and above, where the estimate put them.
# Sourced at the start of the clock tree stage (clock_trunk.tcl), whose
# tuning routes globally, and before global routing (PRE_GLOBAL_ROUTE_TCL).

# The flow's signal range (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER are not
# passed to the clock tree stage, so it is read from the database).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $low-$high -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$high
utl::info FLW 969 "Signal nets routed on $low to $high, clock nets on $::env(CLOCK_MIN_ROUTING_LAYER) to $high"
