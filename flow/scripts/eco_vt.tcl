# =============================================================================
# eco_vt.tcl : metal-free repair on the routed database by threshold swaps
# =============================================================================
# The kit's three threshold flavours of a cell (_R, _L, _SL) have the same
# outline and the same pins; their LEF macros differ only in the implant
# obstruction layer. Swapping a cell for another flavour therefore changes no
# wire, and the routed database needs no new detailed route. The incremental
# detailed route of the buffer ECO stopped with DRT-1231 on registers that it
# had not touched (runs E4 and E6), so the misses that a swap can mend are
# mended this way first:
#
#   hold   each endpoint below the hold target: the cells of its worst path,
#          from the endpoint back, are swapped one flavour slower while the
#          endpoint is still below the target, where the setup slack through
#          the cell stays at or above the setup target and no slew or
#          capacitance limit is newly broken;
#   slew   each net with a pin over its slew limit: its driver is swapped one
#          flavour faster, where the hold slack through it stays at or above
#          the hold target and the slew misses fall;
#   setup  each endpoint below 0 ps: the cells of its worst path are swapped
#          one flavour faster until it reaches the setup target, where the
#          hold slack through the cell stays at or above the hold target.
#
# Registers, clock-tree cells and clock gates are never swapped. Every swap is
# tried, timed and kept or undone on its own.
#
# Paths from the input ports get a hold target of their own (input_target):
# their budget is set from the register nearest the mean clock arrival, which
# sign-off picks on its own extraction, so their slack there differs from the
# flow's by more than on paths between registers.
#
# eco_vt::run hold_target_ps setup_target_ps passes ?input_ports input_target_ps?

namespace eval eco_vt {
  variable flavours {R L SL}
  variable swaps {}
}

# The master of the next flavour of inst, one step slower (-1) or faster (+1),
# or "" where there is none
proc eco_vt::neighbour { inst step } {
  variable flavours
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt] } {
    return ""
  }
  set index [expr { [lsearch $flavours $vt] + $step }]
  if { $index < 0 || $index >= [llength $flavours] } {
    return ""
  }
  set master [[ord::get_db] findMaster $base[lindex $flavours $index]]
  if { $master eq "NULL" } {
    return ""
  }
  return $master
}

# Whether inst may be swapped: a combinational cell that drives data only
proc eco_vt::swappable { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || ![$master isCore] } {
    return 0
  }
  if { [string match ICG* [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

proc eco_vt::output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc eco_vt::slack { pin delay } {
  set path [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] 0]
  if { $path eq "" } {
    return 1e30
  }
  return [get_property $path slack]
}

proc eco_vt::endpoint_slack { pin delay } {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
  if { $path eq "" } {
    return 1e30
  }
  return [get_property $path slack]
}

# Pins over their slew limit at any corner, read from report_check_types.
# A line that is not understood stops the script.
proc eco_vt::slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { ![string match "*VIOLATED*" $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      utl::error FLW 806 "Unparsed slew check line: $line"
    }
    if { [llength [get_pins -quiet $name]] == 0 && [llength [get_ports -quiet $name]] == 0 } {
      utl::error FLW 805 "Slew check names an unknown pin: $name"
    }
    lappend pins $name
  }
  if { [llength $pins] != [sta::max_slew_violation_count] } {
    utl::warn FLW 804 "[llength $pins] pins read from the slew report, [sta::max_slew_violation_count] counted"
  }
  return $pins
}

proc eco_vt::limit_misses { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

# Swap inst to master; returns the old master
proc eco_vt::swap { inst master } {
  set old [$inst getMaster]
  $inst swapMaster $master
  return $old
}

# The cells of the worst path of a delay kind to an endpoint, from the
# endpoint back, that may be swapped
proc eco_vt::path_cells { end delay } {
  set path [lindex [find_timing_paths -to $end -path_delay $delay -group_path_count 1] 0]
  set cells {}
  if { $path eq "" } {
    return $cells
  }
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    set inst_sta [get_cells -quiet -of_objects $pin]
    if { [llength $inst_sta] == 0 } {
      continue
    }
    set inst [sta::sta_to_db_inst $inst_sta]
    if { [lsearch -exact $cells $inst] < 0 && [swappable $inst] } {
      lappend cells $inst
    }
  }
  return $cells
}

# Endpoints (register or macro pins) whose slack of a delay kind is below
# a value
proc eco_vt::endpoints_below { delay value { from {} } } {
  set ends {}
  set start {}
  if { [llength $from] > 0 } {
    set start [list -from $from]
  }
  foreach path [find_timing_paths {*}$start -path_delay $delay -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $value] {
    set pin [get_property $path endpoint]
    if { [llength [get_cells -quiet -of_objects $pin]] == 0 } {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  return [lsort -unique $ends]
}

# Setup: endpoints below 0 ps are taken to the setup target, cells one
# flavour faster, where the hold slack through the cell stays at or above
# the hold target
proc eco_vt::setup_pass { hold_target setup_target } {
  variable swaps
  set ends [endpoints_below max 0]
  set mended 0
  set left {}
  foreach name $ends {
    set end [get_pins $name]
    set slack [endpoint_slack $end max]
    foreach inst [path_cells $end max] {
      if { $slack >= $setup_target } {
        break
      }
      while { $slack < $setup_target } {
        set master [neighbour $inst 1]
        set out [output_pin $inst]
        if { $master eq "" || $out eq "" } {
          break
        }
        set misses [limit_misses]
        set old [swap $inst $master]
        set new_slack [endpoint_slack $end max]
        if { [slack $out min] < $hold_target || [limit_misses] > $misses || $new_slack <= $slack } {
          swap $inst $old
          break
        }
        lappend swaps [list setup [$inst getName] [$old getName] [$master getName]]
        set slack $new_slack
      }
    }
    if { $slack >= 0 } {
      incr mended
    } else {
      lappend left [format "%s %.1f" $name $slack]
    }
  }
  utl::info FLW 802 "Threshold swaps for setup: [llength $ends] endpoints below 0 ps, $mended mended, [llength $left] left"
  foreach line [lrange $left 0 19] {
    utl::info FLW 801 "  left below 0 ps of setup: $line"
  }
  return [llength $left]
}

# Hold: endpoints below the target, worst first
proc eco_vt::hold_pass { hold_target setup_target { from {} } } {
  variable swaps
  set ends [endpoints_below min $hold_target $from]
  set mended 0
  set left {}
  foreach name $ends {
    set end [get_pins $name]
    set slack [endpoint_slack $end min]
    if { $slack >= $hold_target } {
      incr mended
      continue
    }
    set cells [path_cells $end min]
    foreach inst $cells {
      # Each cell as far as it goes: R is the slowest flavour
      while { $slack < $hold_target } {
        set master [neighbour $inst -1]
        if { $master eq "" } {
          break
        }
        set out [output_pin $inst]
        if { $out eq "" } {
          break
        }
        set misses [limit_misses]
        set old [swap $inst $master]
        set new_slack [endpoint_slack $end min]
        if { [slack $out max] < $setup_target || [limit_misses] > $misses || $new_slack <= $slack } {
          swap $inst $old
          break
        }
        lappend swaps [list hold [$inst getName] [$old getName] [$master getName]]
        set slack $new_slack
      }
      if { $slack >= $hold_target } {
        break
      }
    }
    if { $slack >= $hold_target } {
      incr mended
    } else {
      lappend left [format "%s %.1f" $name $slack]
    }
  }
  set label ""
  if { [llength $from] > 0 } {
    set label " from [llength $from] input ports"
  }
  utl::info FLW 807 "Threshold swaps for hold$label: [llength $ends] endpoints below $hold_target ps, $mended mended, [llength $left] left"
  foreach line [lrange $left 0 19] {
    utl::info FLW 808 "  left below the hold target: $line"
  }
  return [llength $left]
}

# Slew: drivers of nets with a pin over its limit
proc eco_vt::slew_pass { hold_target } {
  variable swaps
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set term [$inst findITerm [get_property $pin lib_pin_name]]
    } else {
      set term [$block findBTerm $name]
    }
    if { $term eq "NULL" || [$term getNet] eq "NULL" } {
      utl::error FLW 803 "Slew check names a pin without a net: $name"
    }
    foreach iterm [[$term getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  set mended 0
  set left {}
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" || ![swappable $inst] } {
      lappend left "$name (not swappable)"
      continue
    }
    set out [output_pin $inst]
    set fixed 0
    while { 1 } {
      set master [neighbour $inst 1]
      if { $master eq "" } {
        break
      }
      set misses [limit_misses]
      set old [swap $inst $master]
      if { [limit_misses] >= $misses || [slack $out min] < $hold_target } {
        swap $inst $old
        break
      }
      lappend swaps [list slew [$inst getName] [$old getName] [$master getName]]
      set fixed 1
    }
    if { $fixed } {
      incr mended
    } else {
      lappend left $name
    }
  }
  utl::info FLW 809 "Threshold swaps for slew: [dict size $drivers] drivers, $mended swapped, [llength $left] left; slew and capacitance misses now [limit_misses]"
  foreach line [lrange $left 0 19] {
    utl::info FLW 810 "  driver left: $line"
  }
  return [llength $left]
}

proc eco_vt::run { hold_target setup_target passes { inputs {} } { input_target 0 } } {
  variable swaps
  set swaps {}
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set before [llength $swaps]
    slew_pass $hold_target
    setup_pass $hold_target $setup_target
    hold_pass $hold_target $setup_target
    if { [llength $inputs] > 0 } {
      hold_pass $input_target $setup_target $inputs
    }
    if { [llength $swaps] == $before } {
      break
    }
  }
  utl::info FLW 811 "Threshold swaps kept: [llength $swaps]"
  return [llength $swaps]
}
