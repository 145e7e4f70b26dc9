# =============================================================================
# clock_tree_report.tcl : clock insertion delay and skew at SS
# =============================================================================

set check_name clock_tree_report
set ::env(CORNER) SS
source [file join [file dirname [info script]] load_corner.tcl]

set insertion_limit_ps 350.0
set skew_limit_ps      80.0
set sdc [env_or SDC flow/constraints/func.sdc]

if { [catch {

  # Constraints and parasitics
  # The SDC is read ahead of the parasitics, because a load set after
  # read_spef is timed wrongly. Derates are removed, since the targets are
  # the tree's own latency and not a margin on it.
  if { ![file exists $sdc] } {
    check_fail "SDC $sdc not found"
  }
  read_corner_liberty
  read_macro_database
  read_sdc $sdc

  # Clocks are propagated before the estimate, or the clock nets of an
  # unrouted database are estimated without their wires.
  set_propagated_clock [all_clocks]
  load_parasitics
  unset_timing_derate
  if { abs([sta::unit_scale time] - 1e-12) > 1e-15 } {
    check_fail "time unit is not 1 ps"
  }
  report_worst_slack -max > /dev/null

  # Clock sinks
  # Clock gates are left out, since the registers behind them are counted.
  set sinks {}
  set names {}
  foreach pin [all_registers -clock_pins] {
    if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend sinks $pin
      dict set names [get_full_name $pin] 1
    }
  }
  set macros [get_cells -quiet -filter "ref_name == fakeram_256x128"]
  set macro_pins [get_pins -quiet -of_objects $macros -filter "lib_pin_name == clk"]
  foreach pin $macro_pins {
    if { ![dict exists $names [get_full_name $pin]] } {
      lappend sinks $pin
    }
  }
  if { [llength $macro_pins] != 6 } {
    check_fail "expected 6 fakeram_256x128 clock pins, found [llength $macro_pins]"
  }
  if { [llength $sinks] < 7 } {
    check_fail "only [llength $sinks] clock sinks found"
  }

  # Arrivals from the clk pin
  # The SDC's driving cell on clk stays in, which adds its delay into the
  # pin's net to every arrival and so errs on the safe side.
  set source_arrival [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
  set unclocked {}
  set latest   -1e9
  set earliest  1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [expr { $arrival - $source_arrival }]
    if { $arrival > $latest } {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if { $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if { [llength $unclocked] == [llength $sinks] } {
    check_fail "no clock reaches any sink"
  }
  set skew [expr { $latest - $earliest }]

  # Macro pins alone
  set macro_latest -1e9
  set macro_earliest 1e9
  foreach pin $macro_pins {
    set arrival [expr { [get_property $pin arrival_max_rise] - $source_arrival }]
    set macro_latest   [expr { max($macro_latest, $arrival) }]
    set macro_earliest [expr { min($macro_earliest, $arrival) }]
  }

} message] } {
  check_fail $message
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "note: latest   %7.1f ps at %s" $latest $latest_pin]
puts [format "note: earliest %7.1f ps at %s" $earliest $earliest_pin]
puts [format "note: SRAM clock pins from %.1f to %.1f ps" $macro_earliest $macro_latest]
foreach pin [lrange $unclocked 0 9] {
  puts "note: no clock at $pin"
}
puts "FIGURE clock_sinks [llength $sinks]"
puts "FIGURE clock_unclocked_sinks [llength $unclocked]"
puts [format "FIGURE clock_insertion_ps %.1f" $latest]
puts [format "FIGURE clock_skew_ps %.1f" $skew]

set misses {}
if { [llength $unclocked] > 0 } {
  lappend misses "[llength $unclocked] sinks without a clock"
}
if { $latest > $insertion_limit_ps } {
  lappend misses [format "insertion %.1f ps over %.0f ps" $latest $insertion_limit_ps]
}
if { $skew > $skew_limit_ps } {
  lappend misses [format "skew %.1f ps over %.0f ps" $skew $skew_limit_ps]
}
set summary [format "insertion %.1f ps, skew %.1f ps over %d sinks at %s, parasitics %s" \
               $latest $skew [llength $sinks] $corner $parasitics]
if { [llength $misses] > 0 } {
  check_fail "[join $misses {, }] ($summary)"
}
puts "PASS $check_name: $summary"
