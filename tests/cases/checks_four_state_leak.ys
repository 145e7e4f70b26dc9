# =============================================================================
# checks_four_state_leak.ys : drive cfg_in_ready from a data input
# =============================================================================

cd lhotse_sbuf
connect -unset cfg_in_ready
connect -set cfg_in_ready wr0_data[0]
cd ..
