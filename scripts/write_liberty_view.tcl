# =============================================================================
# write_liberty_view.tcl : Liberty view of the macro at one corner
# =============================================================================

set check_name write_liberty_view
source [file join [file dirname [info script]] load_corner.tcl]

set view  [env_or VIEW [file dirname $database]/lhotse_sbuf_$corner.lib]
set slews $checks_dir/liberty/$corner/port_slews.txt

# write_timing_model counts the delay of an input's driving cell into every
# arc of that port (about 25 ps for BUFx4 into a loaded net, and the same on
# clk), so the view's session has no driving cell. Its inputs get instead the
# slew that BUFx4_ASAP7_75t_R gives at each port, measured in a first session
# with the drivers.

# -----------------------------------------------------------------------------
# First session: port slews under the drivers
# -----------------------------------------------------------------------------
# Views come from a routed database only. With parasitics estimated from
# placement, write_timing_model's sweep of the output load was not timed, and
# clock-to-out came out about 80 ps high at SS.
if { [env_or STEP view] eq "slews" } {
  if { [catch {
    read_corner_liberty
    read_macro_database
    if { !$routed } {
      check_fail "$database is not routed, and a view needs extracted parasitics"
    }
    create_clock -name clk -period 1176 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 10 [all_outputs]
    load_parasitics
    report_worst_slack -max > /dev/null
    file mkdir [file dirname $slews]
    set out [open $slews w]
    foreach port [all_inputs] {
      set pin [sta::get_port_pin $port]
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      puts $out [format "%s %.3f" [get_full_name $port] $slew]
    }
    close $out
  } message] } {
    check_fail $message
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Second session: the view
# -----------------------------------------------------------------------------
if { [catch {
  file delete $slews
  exec env STEP=slews openroad -no_init -exit [info script] >@ stdout 2>@ stderr
} message] } {
  check_fail "slew session failed"
}
if { ![file exists $slews] } {
  check_fail "slew session wrote no $slews"
}

if { [catch {
  read_corner_liberty
  read_macro_database
  create_clock -name clk -period 1176 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set in [open $slews]
  set measured [dict create {*}[read $in]]
  close $in
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { ![dict exists $measured $name] } {
      check_fail "no measured slew for $name"
    }
    set_input_transition [dict get $measured $name] $port
  }
  set_load 10 [all_outputs]
  load_parasitics
  file mkdir [file dirname $view]
  write_timing_model -library_name lhotse_sbuf_$corner -cell_name lhotse_sbuf $view
} message] } {
  check_fail $message
}
if { ![file exists $view] || [file size $view] == 0 } {
  check_fail "no view written to $view"
}
puts "PASS $check_name: $view ($corner, parasitics $parasitics)"
