# =============================================================================
# write_handoff_sdc.tcl : hand-off SDC of one mode at one corner
# =============================================================================

set check_name write_handoff_sdc
source [file join [file dirname [info script]] load_corner.tcl]

set mode     [env_or MODE func]
set spef     [env_or SPEF ""]
set handoff  [env_or HANDOFF build/handoff]
set sdc_dir  [env_or SDC_DIR flow/constraints]
set view     [env_or VIEW $handoff/lhotse_sbuf_${mode}_$corner.sdc]

# Constraints as sign-off reads them
# The flow's SDC is read on the routed macro, one mode and one corner a
# session as in sign-off, so that at_mean_arrival picks the same register.
if { [catch {
  read_corner_liberty
  read_macro_database
  if { $spef eq "" } {
    load_parasitics
  } elseif { [file exists $spef] } {
    read_spef $spef
  } else {
    check_fail "SPEF $spef not found"
  }
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc
} message] } {
  check_fail $message
}

# Reference registers
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin [string range $key [string length $clock,] end]
  if { [dict exists $references $clock] && [dict get $references $clock] ne $pin } {
    check_fail "two reference registers for $clock: [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
if { [dict size $references] == 0 } {
  check_fail "$mode.sdc chose no reference register; is the clock tree built?"
}

# -----------------------------------------------------------------------------
# Resolved text
# -----------------------------------------------------------------------------
# The mode's file with the SDC it sources inlined, the helper's source line
# dropped, and each at_mean_arrival replaced by the register it chose.
proc resolve { file } {
  global references corner
  set channel [open $file]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel
  if { [string match "# ====*" [lindex $lines 0]] } {
    set lines [lrange $lines 3 end]
  }
  while { [llength $lines] && [string trim [lindex $lines 0]] eq "" } {
    set lines [lrange $lines 1 end]
  }
  set text {}
  foreach line $lines {
    if { [regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name] } {
      lappend text {*}[resolve [file join [file dirname $file] $name]]
    } elseif { $line eq "source /opt/signoff/sdc.tcl" } {
      continue
    } elseif { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock] } {
      if { ![dict exists $references $clock] } {
        check_fail "no reference register for $clock"
      }
      set pin [dict get $references $clock]
      set mean [mean_clock_arrival $clock]
      set arrival [expr { ([get_property [get_pins $pin] arrival_min_rise] \
                           + [get_property [get_pins $pin] arrival_max_rise]) / 2 }]
      lappend text "# Register nearest the mean clock arrival at $corner ([format %.1f $mean] ps), itself"
      lappend text "# at [format %.1f $arrival] ps. The clock is propagated, as on the routed macro."
      lappend text "set_propagated_clock \[get_clocks $clock\]"
      lappend text "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } else {
      lappend text $line
    }
  }
  return $text
}
set body [resolve $sdc_dir/$mode.sdc]
foreach pattern {*/opt/signoff* *at_mean_arrival* *mean_clock_arrival* *info script*} {
  if { [lsearch -glob $body $pattern] >= 0 } {
    check_fail "$mode.sdc still reads the sign-off helper after resolving: [lindex $body [lsearch -glob $body $pattern]]"
  }
}

# -----------------------------------------------------------------------------
# Hand-off file
# -----------------------------------------------------------------------------
set rule "# [string repeat = 77]"
set out [open $view w]
puts $out $rule
puts $out "# [file tail $view] : hand-off constraints of $mode at $corner"
puts $out $rule
puts $out "# Written from the routed macro by scripts/write_handoff_sdc.tcl, from"
puts $out "# flow/constraints/$mode.sdc. Reads with lhotse_sbuf.v and lhotse_sbuf_$corner.spef."
puts $out ""
puts $out [join $body "\n"]
close $out
puts "wrote $view ([llength $body] lines, reference [join [dict values $references] { }])"
