# =============================================================================
# clock_layers.tcl : clock nets routed on M4 and above
# =============================================================================
# The tree is built and tuned with clock wires estimated on M5
# (layer_rc.tcl: set_wire_rc -clock -layer M5, 19 ohm/um), while global
# routing was free to put them on M2 and M3 (46 and 36 ohm/um). The global
# router applies the clock range to the clock nets above the leaves only; the
# leaf nets reach the registers' pins on M1 and keep the signal range. Their
# long routes were caused by registers far from the rest of their leaf, which
# leaf_move.tcl (reassign) deals with. Sourced at the start of the clock tree
# stage (clock_trunk.tcl), whose tuning routes globally, and before global
# routing (PRE_GLOBAL_ROUTE_TCL).

# The flow's signal range (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER are not
# passed to the clock tree stage, so it is read from the database).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $low-$high -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$high
utl::info FLW 815 "Signal nets routed on $low to $high, clock nets on $::env(CLOCK_MIN_ROUTING_LAYER) to $high"
