# =============================================================================
# hold_patch.tcl : delay buffers at the pins that hold repair leaves
# =============================================================================
# repair_timing -hold stops improving some endpoints. On this design it held
# the path from scan_in[7] to the first register of its chain at the same
# slack for thousands of iterations while it inserted buffers elsewhere, and
# then stopped at the buffer limit (RSZ-0060). The repair is therefore
# bounded, and this script mends what it leaves: each register input that
# still misses hold by the margin gets one buffer in front of it, next to the
# pin, and the pass repeats on the new slacks. A buffer goes in only where
# the endpoint's setup slack stays positive with room to spare.
#
# hold_patch::run margin_ps setup_room_ps passes buffer ?from?
#
# With from (a list of ports), only paths that start at those ports are
# mended, so that they can be given a margin of their own.

namespace eval hold_patch {
  variable count 0
}

proc hold_patch::endpoint_setup_slack { pin } {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if { $path eq "" } {
    return 1e30
  }
  return [get_property $path slack]
}

proc hold_patch::run { margin_ps setup_room_ps passes buffer { from {} } } {
  variable count
  set inserted 0
  set start {}
  if { [llength $from] > 0 } {
    set start [list -from $from]
  }
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set paths [find_timing_paths {*}$start -path_delay min -sort_by_slack -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $margin_ps]
    # Path objects do not survive a change of the netlist, so the endpoints
    # are taken by name first.
    set names {}
    set seen [dict create]
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      if { ![dict exists $seen $name] } {
        dict set seen $name 1
        lappend names $name
      }
    }
    set paths {}
    set done 0
    set skipped 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if { [llength $pin] != 1 } {
        # An output port
        incr skipped
        continue
      }
      # Output ports are met by the port budget, not by a buffer here
      if { [llength [get_cells -quiet -of_objects $pin]] == 0 } {
        incr skipped
        continue
      }
      if { [endpoint_setup_slack $pin] < $setup_room_ps } {
        incr skipped
        continue
      }
      set net [get_nets -of_objects $pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set x [expr { [$box xMin] / double($dbu) }]
      set y [expr { [$box yMin] / double($dbu) }]
      incr count
      insert_buffer -buffer_cell $buffer -net $net -load_pins $pin -location [list $x $y] \
        -buffer_name holdpatch_$count -net_name holdpatch_net_$count
      incr done
    }
    utl::info FLW 985 "Hold patch pass $pass: [dict size $seen] endpoints within $margin_ps ps, $done buffers added, $skipped left (ports or setup)"
    incr inserted $done
    if { $done == 0 } {
      break
    }
  }
  return $inserted
}
