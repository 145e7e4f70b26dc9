# =============================================================================
# layout_picture.tcl : instance boxes by unit, for the layout picture
# =============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {kind name box} {
  global dbu
  format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]
}

# Outline
puts $out [box_line die lhotse_sbuf [$block getDieArea]]

# Instances, named by the unit they belong to
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set name [$inst getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match clk* $name] || [string match *clkbuf* $name] || [string match *delaybuf* $name] } {
    set kind clock
    set name clock
  } else {
    set kind cell
    regexp {^(u_[a-z_]+[0-9]*|g_bank\\\[[0-9]\\\]\.u_bank|g_bank\[[0-9]\]\.u_bank)} $name unit
    if { ![info exists unit] } {
      set unit other
    }
    set name $unit
    unset unit
  }
  puts $out [box_line $kind $name [$inst getBBox]]
}

# Reserved M7 stripes
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M7" } {
    puts $out [box_line stripe M7 $box]
  }
}

# Signal pins
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin [$term getName] $box]
    }
  }
}
close $out
