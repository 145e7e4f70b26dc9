# =============================================================================
# clock_split.tcl : split the clock tree's long star nets
# =============================================================================
# The tree builder leaves some nets of the tree as stars that reach 60 to
# 100 um from their driver: an H-tree level that drives 14 leaf buffers over
# a quadrant, or a clock gate's tree whose buffer stands 60 um from half of its
# registers. On those nets the wire, not the buffers, gives the latest
# arrivals (90 to 110 ps on one net at SS against about 20 ps for a buffer).
#
# Each such net has its loads grouped by place, and every group of two or
# more loads that lies away from the driver gets a buffer of its own at its
# centre, so that the driver's wire sees one pin per group. Loads near the
# driver, and single far loads, stay on the net.
#
# Needs: the tree built, the SDC read, clocks propagated and parasitics
# estimated. Settings (environment, with defaults):
#   CLOCK_SPLIT_WIRE_PS   a net is split when a load's wire delay exceeds it (20)
#   CLOCK_SPLIT_RADIUS_UM largest distance of a load from its group centre (20)
#   CLOCK_SPLIT_NEAR_UM   groups whose centre is this near the driver stay (15)
#   CLOCK_MOVE_WIRE_PS    a buffer far from its loads moves when a load's
#                         wire delay exceeds it (15)
#   CLOCK_SPLIT_BUFFER    buffer master (the tree's buffer)

namespace eval clock_tune {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable count 0
}

proc clock_tune::setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Clock cells that pass the clock on: buffers and inverters of the tree, and
# clock gates.
proc clock_tune::passes_clock { inst } {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|ICG|CKINV)} $master]
}

proc clock_tune::output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Every net of the tree below the root net, breadth first from clk
proc clock_tune::tree_nets { root } {
  set nets {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net ne $root } {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![passes_clock $inst] } {
        continue
      }
      # A clock gate passes the clock from CLK only
      if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      set out [output_iterm $inst]
      if { $out eq "" } {
        continue
      }
      set next [$out getNet]
      if { ![dict exists $seen [$next getName]] } {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $nets
}

proc clock_tune::sta_pin { iterm } {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_tune::arrival { iterm } {
  set pin [sta_pin $iterm]
  if { $pin eq "" } {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    return ""
  }
  return $value
}

proc clock_tune::centre { inst } {
  variable dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc clock_tune::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# k-means on Manhattan distance, seeded by farthest points from the first
# load, so that the result does not depend on a random draw.
proc clock_tune::kmeans { points k } {
  set centres [list [lindex $points 0]]
  while { [llength $centres] < $k } {
    set best -1
    set far ""
    foreach p $points {
      set d 1e30
      foreach c $centres {
        set d [expr { min($d, [distance $p $c]) }]
      }
      if { $d > $best } {
        set best $d
        set far $p
      }
    }
    lappend centres $far
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set members [lrepeat $k {}]
    set index 0
    foreach p $points {
      set best 0
      set bestd 1e30
      for { set c 0 } { $c < $k } { incr c } {
        set d [distance $p [lindex $centres $c]]
        if { $d < $bestd } {
          set bestd $d
          set best $c
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved 0
    for { set c 0 } { $c < $k } { incr c } {
      set m [lindex $members $c]
      if { [llength $m] == 0 } {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach i $m {
        set sx [expr { $sx + [lindex $points $i 0] }]
        set sy [expr { $sy + [lindex $points $i 1] }]
      }
      set new [list [expr { $sx / [llength $m] }] [expr { $sy / [llength $m] }]]
      if { [distance $new [lindex $centres $c]] > 0.01 } {
        set moved 1
      }
      lset centres $c $new
    }
    if { !$moved } {
      break
    }
  }
  return [list $centres $members]
}

proc clock_tune::split_net { net driver } {
  variable count
  variable dbu
  set wire_ps   [setting CLOCK_SPLIT_WIRE_PS 20]
  set radius_um [setting CLOCK_SPLIT_RADIUS_UM 20]
  set near_um   [setting CLOCK_SPLIT_NEAR_UM 15]
  set move_ps   [setting CLOCK_MOVE_WIRE_PS 15]
  set buffer    [setting CLOCK_SPLIT_BUFFER BUFx12_ASAP7_75t_SL]

  set driver_arrival [arrival $driver]
  if { $driver_arrival eq "" } {
    return 0
  }
  set loads {}
  set points {}
  set dummies {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set a [arrival $iterm]
    if { $a ne "" } {
      set worst [expr { max($worst, $a - $driver_arrival) }]
    }
    # The tree builder's dummy loads (an inverter with no output net) trim a
    # net's capacitance; they stay with the driver.
    if { [output_iterm [$iterm getInst]] eq "" && [string match *INV* [[[$iterm getInst] getMaster] getName]] } {
      lappend dummies [$iterm getInst]
      continue
    }
    lappend loads $iterm
    lappend points [centre [$iterm getInst]]
  }
  if { $worst < min($wire_ps, $move_ps) || [llength $loads] < 2 } {
    return 0
  }

  set n [llength $loads]
  set here [centre [$driver getInst]]

  # Loads that lie together, far from a buffer that drives only them: the
  # buffer moves to their centre, and its input wire carries one pin.
  lassign [kmeans $points 1] centres members
  set all [lindex $centres 0]
  set spread 0.0
  foreach p $points {
    set spread [expr { max($spread, [distance $p $all]) }]
  }
  set inst [$driver getInst]
  if { $worst >= $move_ps && $spread <= $radius_um && [distance $all $here] > $near_um
       && [string match BUF* [[$inst getMaster] getName]] } {
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    set x [expr { round([lindex $all 0] * $dbu - $w / 2.0) }]
    set y [expr { round([lindex $all 1] * $dbu - $h / 2.0) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
      $dummy setLocation $x $y
      $dummy setPlacementStatus PLACED
    }
    utl::info FLW 972 [format "Clock buffer %s moved %.1f um to the centre of its %d loads (wire %.1f ps)" \
                         [$inst getName] [distance $all $here] $n $worst]
    return 1
  }

  if { $worst < $wire_ps || $n < 3 } {
    return 0
  }

  # Fewest groups whose loads all lie within the radius of their centre
  for { set k 1 } { $k <= min($n, 12) } { incr k } {
    lassign [kmeans $points $k] centres members
    set fits 1
    for { set c 0 } { $c < $k } { incr c } {
      foreach i [lindex $members $c] {
        if { [distance [lindex $points $i] [lindex $centres $c]] > $radius_um } {
          set fits 0
        }
      }
    }
    if { $fits } {
      break
    }
  }

  set made 0
  for { set c 0 } { $c < [llength $centres] } { incr c } {
    set m [lindex $members $c]
    set centre [lindex $centres $c]
    if { [llength $m] < 2 || [llength $m] == $n || [distance $centre $here] < $near_um } {
      continue
    }
    set pins {}
    foreach i $m {
      lappend pins [sta_pin [lindex $loads $i]]
    }
    incr count
    set x [expr { [lindex $centre 0] }]
    set y [expr { [lindex $centre 1] }]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name clksplit_$count -net_name clksplit_net_$count
    incr made
  }
  if { $made > 0 } {
    utl::info FLW 970 [format "Clock net %s: wire %.1f ps to its latest load, %d of %d loads regrouped under %d buffers" \
                         [$net getName] $worst [llength $loads] $n $made]
  }
  return $made
}

proc clock_tune::run {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set candidates {}
  foreach net [tree_nets $root] {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver ne "" } {
      lappend candidates [list $net $driver]
    }
  }
  set total 0
  foreach item $candidates {
    incr total [split_net {*}$item]
  }
  utl::info FLW 971 "Clock nets examined: [llength $candidates], buffers added: $total"
  return $total
}

# -----------------------------------------------------------------------------
# Trimming the tree builder's delay buffers
# -----------------------------------------------------------------------------
# The tree builder adds chains of delay buffers (delaybuf_*) to balance its
# branches. Once the long nets are split, some branches are then late by a
# buffer or more. A delay buffer is removed when every register below it is
# later than CLOCK_TRIM_CEILING_PS above the earliest sink of the tree and
# stays at or above that earliest sink once the buffer's own stage delay is
# taken off, so that removing it lowers the insertion delay and never widens
# the skew. The latest branches are tried first.

# Arrivals at the clock sinks below a net: register and SRAM clock pins
proc clock_tune::sink_arrivals { net } {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set out [output_iterm $inst]
    if { [passes_clock $inst] } {
      if { $out eq "" } {
        continue
      }
      if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      lappend arrivals {*}[sink_arrivals [$out getNet]]
    } else {
      set a [arrival $iterm]
      if { $a ne "" } {
        lappend arrivals $a
      }
    }
  }
  return $arrivals
}

proc clock_tune::trim {} {
  set ceiling_ps [setting CLOCK_TRIM_CEILING_PS 60]
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set all [lsort -real [sink_arrivals $root]]
  if { [llength $all] == 0 } {
    utl::error FLW 973 "No clock sink has an arrival"
  }
  set floor [lindex $all 0]
  set ceiling [expr { $floor + $ceiling_ps }]
  utl::info FLW 974 [format "Clock sinks from %.1f to %.1f ps; delay buffers are trimmed above %.1f ps" \
                       $floor [lindex $all end] $ceiling]
  set removed 0
  while { 1 } {
    # Latest branch first
    set best ""
    set best_max -1e30
    foreach inst [$block getInsts] {
      if { ![string match *delaybuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set out [output_iterm $inst]
      set in [$inst findITerm A]
      if { $out eq "" || $in eq "NULL" || [$in getNet] eq "NULL" } {
        continue
      }
      set below [lsort -real [sink_arrivals [$out getNet]]]
      if { [llength $below] == 0 } {
        continue
      }
      set stage [expr { [arrival $out] - [arrival $in] }]
      set low  [lindex $below 0]
      set high [lindex $below end]
      if { $high > $ceiling && $low - $stage >= $floor && $high > $best_max } {
        set best $inst
        set best_max $high
        set best_info [format "%d sinks from %.1f to %.1f ps, stage %.1f ps" [llength $below] $low $high $stage]
      }
    }
    if { $best eq "" } {
      break
    }
    set cells [get_cells -quiet [$best getName]]
    if { [llength $cells] != 1 } {
      utl::error FLW 975 "Delay buffer [$best getName] not found in the timing graph"
    }
    utl::info FLW 976 "Removing [$best getName]: $best_info"
    remove_buffers $cells
    incr removed
  }
  set all [lsort -real [sink_arrivals $root]]
  utl::info FLW 977 [format "Delay buffers removed: %d; clock sinks now from %.1f to %.1f ps" \
                       $removed [lindex $all 0] [lindex $all end]]
  return $removed
}
