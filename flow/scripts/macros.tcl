# =============================================================================
# macros.tcl : SRAM row flush with the south core edge
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Banks by index
# -----------------------------------------------------------------------------
# Bank k is D0 to D3 for k = 0 to 3, P0 and P1 for k = 4 and 5. The row holds
# them west to east as the pairs (P0, P1), (D0, D1), (D2, D3).
set row_order {4 5 0 1 2 3}

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 911 "SRAM [$inst getName] has no bank index in its name"
  }
  if { [dict exists $banks $index] } {
    utl::error FLW 912 "Two SRAMs for bank $index"
  }
  dict set banks $index $inst
}
foreach index $row_order {
  if { ![dict exists $banks $index] } {
    utl::error FLW 913 "No SRAM found for bank $index"
  }
}

# -----------------------------------------------------------------------------
# Row
# -----------------------------------------------------------------------------
# Each pair faces one channel: the left macro is R180 and the right one MX,
# so both pin edges line the channel with the read data at its top. Pairs
# stand back to back, and the west and east regions share the rest of the
# core width in the ratio of their logic.
set master [[dict get $banks 0] getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr { 2 * $macro_width + $channel }]
set row_width [expr { 3 * $pair_width }]

set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set spare [expr { $core_right - $core_left - $row_width }]
if { $spare < 0 } {
  utl::error FLW 914 "The macro row ($row_width um) is wider than the core"
}
set row_left [expr { $core_left + $::env(WEST_SHARE) * $spare }]

set slot 0
foreach index $row_order {
  set inst [dict get $banks $index]
  set pair [expr { $slot / 2 }]
  if { $slot % 2 == 0 } {
    set x [expr { $row_left + $pair * $pair_width }]
    set orientation R180
  } else {
    set x [expr { $row_left + $pair * $pair_width + $macro_width + $channel }]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  incr slot
}

foreach index $row_order {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  puts [format "Bank %d  %-40s %-5s %8.3f %8.3f" $index [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
