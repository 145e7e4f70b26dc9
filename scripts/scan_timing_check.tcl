# =============================================================================
# scan_timing_check.tcl : every scan flip-flop timed in shift mode
# =============================================================================

set check_name scan_timing_check
source [file join [file dirname [info script]] load_corner.tcl]

set sdc_files [env_or SDC flow/constraints/shift.sdc]

if { [catch {

  # Shift constraints
  # No parasitics are needed, since only the presence of each check counts.
  read_corner_liberty
  read_macro_database
  foreach sdc $sdc_files {
    if { ![file exists $sdc] } {
      check_fail "SDC $sdc not found"
    }
    read_sdc $sdc
  }

  # Scan flip-flops and their pins
  set flops [get_cells -quiet -filter "ref_name =~ SDF*"]
  if { [llength $flops] == 0 } {
    check_fail "no scan flip-flop in $database"
  }
  set clock_pins [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]
  set scan_pins  [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
  if { [llength $clock_pins] != [llength $flops] || [llength $scan_pins] != [llength $flops] } {
    check_fail "scan flip-flops without CLK or SI pins"
  }

  # Clock edges at CLK
  # A gate whose test enable is held at 1 still shows the clock at CLK, but
  # with no rising edge, so the edge's arrival is what counts.
  report_worst_slack -max > /dev/null
  set unclocked {}
  foreach pin $clock_pins {
    set edge [expr { [string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise" }]
    set arrival [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
      lappend unclocked [get_full_name $pin]
    }
  }

  # Setup and hold checks at SI
  # find_timing_paths returns constrained endpoints only, one path each.
  set count [expr { [llength $scan_pins] + 10 }]
  foreach {delay name} {min hold max setup} {
    set checked {}
    foreach path_end [find_timing_paths -to $scan_pins -path_delay $delay -group_path_count $count \
                        -endpoint_path_count 1] {
      dict set checked [get_full_name [$path_end pin]] 1
    }
    set missing($name) {}
    foreach pin $scan_pins {
      if { ![dict exists $checked [get_full_name $pin]] } {
        lappend missing($name) [get_full_name $pin]
      }
    }
  }

} message] } {
  check_fail $message
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
foreach pin [lrange $unclocked 0 9] {
  puts "note: no clock at $pin"
}
foreach pin [lrange $missing(hold) 0 9] {
  puts "note: no hold check at $pin"
}
puts "FIGURE scan_flops [llength $flops]"
puts "FIGURE scan_flops_unclocked [llength $unclocked]"
puts "FIGURE scan_si_without_hold [llength $missing(hold)]"
puts "FIGURE scan_si_without_setup [llength $missing(setup)]"

set misses {}
if { [llength $unclocked] > 0 } {
  lappend misses "[llength $unclocked] without a clock"
}
if { [llength $missing(hold)] > 0 } {
  lappend misses "[llength $missing(hold)] without a hold check at SI"
}
if { [llength $missing(setup)] > 0 } {
  lappend misses "[llength $missing(setup)] without a setup check at SI"
}
if { [llength $misses] > 0 } {
  check_fail "of [llength $flops] scan flip-flops, [join $misses {, }] (SDC: $sdc_files)"
}
puts "PASS $check_name: [llength $flops] scan flip-flops clocked, with setup and hold checks at SI (SDC: $sdc_files)"
