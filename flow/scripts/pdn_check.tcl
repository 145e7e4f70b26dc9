# =============================================================================
# pdn_check.tcl : grid checks after pdngen
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom [expr { [[$block getDieArea] yMax] - round($::env(M8_FREE_BAND) * $dbu) }]

# -----------------------------------------------------------------------------
# North band
# -----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M7 M8}
           && [$box yMax] > $band_bottom } {
        utl::error FLW 951 "Grid metal on [[$box getTechLayer] getName] reaches the north band"
      }
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
