# =============================================================================
# clock_slew_report.tcl : worst clock-pin slews and the nets that cause them
# =============================================================================
# Lists the clock pins of registers and SRAMs with the largest slew at one
# corner (CORNER, default TT, where sign-off judges clock slew), with the
# driver of each pin's net, its fanout and the bounding box of its pins.
# A routed database is extracted; a database from global routing is timed on
# its global-route parasitics (PARASITICS=grt); otherwise placement estimates.
# Diagnostic only: the sign-off command judges clock slew.

set check_name clock_slew_report
if { ![info exists ::env(CORNER)] } { set ::env(CORNER) TT }
source [file join [file dirname [info script]] load_corner.tcl]
set count [env_or COUNT 25]
set sdc [env_or SDC flow/constraints/func.sdc]

read_corner_liberty
read_macro_database
read_sdc $sdc
set_propagated_clock [all_clocks]
if { !$routed && [env_or PARASITICS ""] eq "grt" } {
  set ::env(PLATFORM_DIR) $platform
  source flow/scripts/layer_rc.tcl
  estimate_parasitics -global_routing
  puts "note: $corner corner, parasitics from global route"
} else {
  load_parasitics
}
report_worst_slack -max > /dev/null

set rows {}
foreach pin [all_registers -clock_pins] {
  lappend rows [list [get_property $pin slew_max] $pin]
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name == clk"] {
  lappend rows [list [get_property $pin slew_max] $pin]
}
if { [llength $rows] == 0 } {
  check_fail "no clock pins found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows { if { [lindex $row 0] > 60.0 } { incr over } }
puts [format "Clock pins: %d, over 60 ps at %s: %d" [llength $rows] $corner $over]
set block [ord::get_db_block]
set seen {}
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row slew pin
  set net [get_nets -of_objects $pin]
  set netname [get_full_name $net]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set dcell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  set dbnet [sta::sta_to_db_net $net]
  set xs {}; set ys {}
  foreach it [$dbnet getITerms] {
    set b [[$it getInst] getBBox]
    lappend xs [expr {[$b xMin] / 1000.0}]; lappend ys [expr {[$b yMin] / 1000.0}]
  }
  set xs [lsort -real $xs]; set ys [lsort -real $ys]
  puts [format "%7.1f ps  %-45s net %-40s driver %-10s %-24s fanout %3d  box %.1f,%.1f - %.1f,%.1f" \
          $slew [get_full_name $pin] $netname [expr {$driver eq "" ? "" : [get_full_name $driver]}] $dcell \
          [expr {[llength [$dbnet getITerms]] - 1}] [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}
