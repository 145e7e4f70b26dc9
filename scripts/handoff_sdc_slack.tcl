# =============================================================================
# handoff_sdc_slack.tcl : worst slack of one SDC on the hand-off views
# =============================================================================

set check_name handoff_sdc
source [file join [file dirname [info script]] load_corner.tcl]

set views [env_or VIEWS build/handoff]
set sdc   [env_or SDC ""]

# The flow's own SDC counts from the tree, which a netlist session has to be
# told about. The hand-off SDC needs nothing of the kind.
if { [env_or FLOW_SDC 0] } {
  set ::clock_tree_built 1
}

if { [catch {
  foreach file [list $views/lhotse_sbuf.v $views/lhotse_sbuf_$corner.spef $sdc] {
    if { $file eq "" || ![file exists $file] } {
      check_fail "file '$file' not found"
    }
  }

  # Hand-off views only
  # In openroad the netlist needs the kit's LEF for its masters, and nothing
  # else from the physical views.
  read_corner_liberty
  if { [info commands ::ord::get_db] ne "" } {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
  }
  read_verilog $views/lhotse_sbuf.v
  link_design lhotse_sbuf
  read_spef $views/lhotse_sbuf_$corner.spef
  read_sdc $sdc

  set setup [worst_slack -max]
  set hold  [worst_slack -min]
} message] } {
  check_fail $message
}

foreach value [list $setup $hold] {
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    check_fail "no constrained path with $sdc at $corner (worst slack '$value')"
  }
}

# Worst slack, and at each port the worst slack of the paths through it, so
# that a port delay off by a little shows even where it is not the worst
puts [format "SLACK worst %.3f %.3f" $setup $hold]
foreach port [get_ports *] {
  set values {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    lappend values [expr { abs($value) > 1e6 ? "none" : [format %.3f $value] }]
  }
  puts "SLACK [get_full_name $port] [join $values { }]"
}
