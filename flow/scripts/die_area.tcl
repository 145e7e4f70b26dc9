# =============================================================================
# die_area.tcl : outline from the starting utilization
# =============================================================================

# A frozen outline is given as DIE_AREA and CORE_AREA and used as it is.
if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  puts "Outline: frozen die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

# -----------------------------------------------------------------------------
# Synthesized area
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The height is a whole number of row pairs, so the width (1.5 times) falls
# on the site grid and the rails alternate the same way in every copy.
set utilization [expr { $::env(DIE_UTILIZATION) / 100.0 }]
set aspect $::env(DIE_ASPECT)
set inset $::env(CORE_INSET)
set row_pair 0.54

set die_target [expr { ($cell_area + $macro_area) / $utilization }]
set height [expr { round(sqrt($die_target / $aspect) / $row_pair) * $row_pair }]
set width [expr { $aspect * $height }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $inset $inset [expr { $width - $inset }] [expr { $height - $inset }]]

puts "Outline from the synthesized netlist:"
puts [format "  standard cells       %8d  %10.1f um2" $cell_count $cell_area]
puts [format "  macros               %8d  %10.1f um2" $macro_count $macro_area]
puts [format "  die at %.0f%% (target) %18.1f um2" $::env(DIE_UTILIZATION) $die_target]
puts [format "  die                  %.3f x %.3f um, %.1f um2 (%.2f%%)" \
  $width $height [expr { $width * $height }] \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
puts "  DIE_AREA  $::env(DIE_AREA)"
puts "  CORE_AREA $::env(CORE_AREA)"
