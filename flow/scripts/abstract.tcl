# =============================================================================
# abstract.tcl : LEF abstract of the routed macro
# =============================================================================

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]

proc rect { x0 y0 x1 y1 } {
  return [format "        RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Reserved M7 stripes
# -----------------------------------------------------------------------------
# The stripes are routing obstructions in the database. They are read here and
# then removed, so that the abstract writer does not close them.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M7" } {
    lappend stripes [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]]
  }
  odb::dbObstruction_destroy $obstruction
}
set stripes [lsort -real -index 0 $stripes]
if { [llength $stripes] == 0 } {
  utl::error FLW 970 "No M7 stripe obstruction in $::env(FLOW_ODB)"
}

set generated $::env(FLOW_LEF).generated
write_abstract_lef $generated

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
# M1 to M6 are closed over the whole block. M7 is closed between the stripes,
# M8 up to the top of the grid's own M8 straps, which leaves the north band
# open, and M9 keeps the writer's own shapes beside the supply pins.
set obs [list "    OBS"]
foreach layer {M1 M2 M3 M4 M5 M6} {
  lappend obs "      LAYER $layer ;" [rect 0 0 $width $height]
}

# The M7 obstruction stops one minimum spacing short of each stripe's outer
# wire edges, where the block's own metal ends, and is given the minimum wire
# width as its rule width. The kit sets USEMINSPACING OBS OFF, so without it
# the wide spacing would apply and close the outer track on each side.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [expr { double([$m7 getWidth]) / $dbu }]
set m7_spacing [expr { double([$m7 getSpacing]) / $dbu }]
lappend obs [format "      LAYER M7 DESIGNRULEWIDTH %.3f ;" $m7_width]
set left 0.0
foreach stripe $stripes {
  lassign $stripe stripe_left stripe_right
  if { $stripe_left - $m7_spacing > $left } {
    lappend obs [rect $left 0 [expr { $stripe_left - $m7_spacing }] $height]
  }
  set left [expr { $stripe_right + $m7_spacing }]
}
if { $left < $width } {
  lappend obs [rect $left 0 $width $height]
}
set m8_top 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
        set m8_top [expr { max($m8_top, double([$box yMax]) / $dbu) }]
      }
    }
  }
}
lappend obs "      LAYER M8 ;" [rect 0 0 $width $m8_top]

set in [open $generated]
set lines [split [read $in] "\n"]
close $in

set m9 {}
set inside 0
set layer ""
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set inside 1
  } elseif { $inside && [regexp {^\s*END\s*$} $line] } {
    set inside 0
  } elseif { $inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { $inside && $layer eq "M9" && [regexp {^\s*RECT} $line] } {
    lappend m9 $line
  }
}
if { [llength $m9] > 0 } {
  lappend obs "      LAYER M9 ;" {*}$m9
}
lappend obs "    END"

set out [open $::env(FLOW_LEF) w]
set inside 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set inside 1
    puts $out [join $obs "\n"]
  } elseif { $inside } {
    if { [regexp {^\s*END\s*$} $line] } {
      set inside 0
    }
  } else {
    puts -nonewline $out "$line\n"
  }
}
close $out
file delete $generated
utl::info FLW 971 [format "Abstract %s: %d open M7 stripes, M8 open above %.2f um" \
                     $::env(FLOW_LEF) [llength $stripes] $m8_top]
