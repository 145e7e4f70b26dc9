# =============================================================================
# clock_tune.tcl : branch balancing below the clock trunk
# =============================================================================

namespace eval clock_tune {
  variable count 0
  variable target ""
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

# -----------------------------------------------------------------------------
# Balancing the branches below the trunk
# -----------------------------------------------------------------------------
# A branch starts at a load of a tap net (clktap_*): a clock gate, or the
# first buffer of a register tree, whose arrivals include the SRAM clock
# pins hung on it. Padding an SRAM buffer on its own as well made that branch
# late twice over. Each branch whose arrivals centre lies more than
# CLOCK_PAD_WINDOW_PS below the latest branch centre gets a chain of delay
# buffers in front of it, one for each whole CLOCK_PAD_STAGE_PS of the gap,
# and a few rounds add what the estimate of a stage left. The target stays
# the first round's latest centre: recomputed, it crept up by 15 to 20 ps a
# round, as each round's overshoot and rerouted tap nets set the next one. Centres are matched rather
# than latest arrivals, because a gated tree alone spreads by 30 to 60 ps.
# The caller gives the commands to run before and after each round's edits,
# which estimate the parasitics again.

proc clock_tune::branch_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if { ![string match clktap_* [$inst getName]] } {
      continue
    }
    set out [output_iterm $inst]
    if { $out eq "" } {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_tune::branch_arrivals { iterm } {
  set inst [$iterm getInst]
  if { ![passes_clock $inst] } {
    set a [arrival $iterm]
    return [expr { $a eq "" ? {} : [list $a] }]
  }
  set out [output_iterm $inst]
  if { $out eq "" } {
    return {}
  }
  return [sink_arrivals [$out getNet]]
}

# The buffer goes in by odb, since insert_buffer stops with EST-0104 once
# the parasitics come from global routing.
proc clock_tune::pad { iterm master_name } {
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 987 "Clock pad buffer $master_name not found"
  }
  incr count
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $master clkpad_$count]
  set out [odb::dbNet_create $block clkpad_net_$count]
  $out setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $iterm connect $out
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_tune::balance { before after } {
  variable target
  set window [setting CLOCK_PAD_WINDOW_PS 12]
  set stage  [setting CLOCK_PAD_STAGE_PS 20]
  set rounds [setting CLOCK_PAD_ROUNDS 3]
  set buffer [setting CLOCK_PAD_BUFFER BUFx4_ASAP7_75t_SL]
  set pins [branch_pins]
  if { [llength $pins] == 0 } {
    utl::error FLW 983 "No clock tap found for balancing"
  }
  set added 0
  set target ""
  for { set round 1 } { $round <= $rounds } { incr round } {
    set centres {}
    set latest -1e30
    set latest_pin ""
    foreach iterm $pins {
      set below [lsort -real [branch_arrivals $iterm]]
      if { [llength $below] == 0 } {
        lappend centres ""
        continue
      }
      set centre [expr { ([lindex $below 0] + [lindex $below end]) / 2.0 }]
      lappend centres $centre
      if { $centre > $latest } {
        set latest_pin [format "%s/%s, sinks from %.1f to %.1f ps" [[$iterm getInst] getName] \
                          [[$iterm getMTerm] getName] [lindex $below 0] [lindex $below end]]
      }
      set latest [expr { max($latest, $centre) }]
    }
    if { $round == 1 } {
      utl::info FLW 989 "Latest branch before balancing: $latest_pin"
    }
    if { $target eq "" } {
      set target $latest
    }
    set late {}
    foreach iterm $pins centre $centres {
      if { $centre ne "" && $target - $centre > $window } {
        lappend late $iterm [expr { max(1, int(($target - $centre) / $stage)) }]
      }
    }
    if { [llength $late] == 0 } {
      break
    }
    eval $before
    set round_added 0
    foreach { iterm buffers } $late {
      for { set i 0 } { $i < $buffers } { incr i } {
        pad $iterm $buffer
        incr round_added
      }
    }
    incr added $round_added
    utl::info FLW 984 [format "Balancing round %d: branch centres up to %.1f ps, target %.1f ps, %d branches padded with %d buffers" \
                         $round $latest $target [expr { [llength $late] / 2 }] $round_added]
    eval $after
  }
  utl::info FLW 988 "Clock branches balanced with $added delay buffers"
  return $added
}

# -----------------------------------------------------------------------------
# Early subtrees below the branches
# -----------------------------------------------------------------------------
# A branch's centre can match the target while part of it is far earlier:
# a clock gate whose 128 registers spread over 80 x 80 um reached its near
# leaves about 50 ps before the rest of the tree on global-route parasitics
# (write port 0's word registers, the earliest sinks of run F8 and of the
# tree behind it). Going down from each branch, a clock cell whose latest
# sink lies more than CLOCK_LEAF_WINDOW_PS below the branch target gets a
# chain of delay buffers in front of it, one for each whole stage of the
# gap, so that no sink moves past the target. The latest sink is used, not
# the centre, so one chain serves the whole subtree.

proc clock_tune::early_cells { iterm limit stage } {
  set inst [$iterm getInst]
  if { ![passes_clock $inst] } {
    return {}
  }
  set below [branch_arrivals $iterm]
  if { [llength $below] == 0 } {
    return {}
  }
  set latest [lindex [lsort -real $below] end]
  if { $latest < $limit } {
    return [list $iterm [expr { max(1, int(($limit - $latest) / $stage) + 1) }]]
  }
  set found {}
  foreach load [[[output_iterm $inst] getNet] getITerms] {
    if { ![$load isOutputSignal] } {
      lappend found {*}[early_cells $load $limit $stage]
    }
  }
  return $found
}

proc clock_tune::raise_early { before after } {
  variable target
  set window [setting CLOCK_LEAF_WINDOW_PS 16]
  set stage  [setting CLOCK_PAD_STAGE_PS 20]
  set rounds [setting CLOCK_PAD_ROUNDS 3]
  set buffer [setting CLOCK_PAD_BUFFER BUFx4_ASAP7_75t_SL]
  if { $target eq "" } {
    utl::error FLW 832 "Early subtrees raised before the branches were balanced"
  }
  set limit [expr { $target - $window }]
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set early {}
    foreach iterm [branch_pins] {
      lappend early {*}[early_cells $iterm $limit $stage]
    }
    if { [llength $early] == 0 } {
      break
    }
    eval $before
    set round_added 0
    foreach { iterm buffers } $early {
      for { set i 0 } { $i < $buffers } { incr i } {
        pad $iterm $buffer
        incr round_added
      }
    }
    incr added $round_added
    utl::info FLW 833 [format "Early subtrees round %d: %d below %.1f ps padded with %d buffers" \
                         $round [expr { [llength $early] / 2 }] $limit $round_added]
    eval $after
  }
  utl::info FLW 834 "Early subtrees raised with $added delay buffers"
  return $added
}
