# =============================================================================
# blockages.tcl : reserved M7 stripes and macro channel blockages
# =============================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# -----------------------------------------------------------------------------
# M7 stripes for top-level buses
# -----------------------------------------------------------------------------
# One stripe of 65 tracks in every 192 is kept free of the block's own wires.
# The die's 3,341 tracks are not a whole number of periods, and with 64 tracks
# the stripes would hold 13 tracks less than a third. The obstruction runs from
# the first track's wire edge to the last one's.
set m7 [$tech findLayer M7]
set pitch [expr { double([$m7 getPitchX]) / $dbu }]
set wire [expr { double([$m7 getWidth]) / $dbu }]
set period $::env(M7_STRIPE_PERIOD)
set offset $::env(M7_STRIPE_OFFSET)
set span [expr { $::env(M7_STRIPE_WIDTH) - $pitch + $wire }]

set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set stripes 0
for { set left $offset } { $left < $die_width } { set left [expr { $left + $period }] } {
  set right [expr { min($left + $span, $die_width) }]
  odb::dbObstruction_create $block $m7 [um $left] 0 [um $right] [um $die_height]
  incr stripes
}
puts "M7: $stripes reserved stripes, [format %.3f $span] um of metal every $period um"

# -----------------------------------------------------------------------------
# Macro channels
# -----------------------------------------------------------------------------
# The lower part of each channel carries the write data and address wires to
# the SRAM pins, so a soft blockage keeps logic out of it and leaves room for
# repair buffers. The bank data registers use the upper part, by the read data.
set channel_share 0.45
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]

set channels 0
foreach {left right} $macros {
  set left_box [[lindex $left 1] getBBox]
  set right_box [[lindex $right 1] getBBox]
  set bottom [$left_box yMin]
  set top [expr { $bottom + round($channel_share * ([$left_box yMax] - $bottom)) }]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] $top]
  $blockage setSoft
  incr channels
}
puts "Channels: $channels soft blockages over the lower [expr { round(100 * $channel_share) }]%"
