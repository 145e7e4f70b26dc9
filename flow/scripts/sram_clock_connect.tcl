# =============================================================================
# sram_clock_connect.tcl : SRAM clock pins onto the register tree
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lappend nets {*}[tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} $master] } {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Leaf buffers of the ungated tree
# -----------------------------------------------------------------------------
# Only buffers are followed from the clock pin, so every leaf found is ahead
# of the clock gates and keeps the SRAMs clocked in every cycle.
set root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [tree_nets $root] {
  if { $net eq $root || ![drives_registers $net] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      set input [[$driver findITerm A] getNet]
      lappend leaves [list $input $x $y]
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 963 "No leaf of the clock tree drives registers"
}

# -----------------------------------------------------------------------------
# One buffer for each SRAM, fed like the nearest leaf buffer
# -----------------------------------------------------------------------------
# A leaf net loaded with an SRAM pin and the wire down the channel came out
# about 100 ps later than its registers. A buffer of the leaf level, fed from
# the same net as the nearest leaf buffer and driving the SRAM alone, keeps
# the SRAM within the registers' spread.
set index 0
foreach name $::sram_clock_insts {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set output [odb::dbNet_create $block sram_clknet_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set box [[$block findInst $name] getBBox]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set x [expr { [$box xMin] - 2 * $dbu }]
  } else {
    set x [expr { [$box xMax] + $dbu }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 [format "%s clk by %s from %s, %.1f um from the nearest leaf buffer" \
                       $name [$buffer getName] [$best getName] [expr { double($best_distance) / $dbu }]]
  incr index
}
