# =============================================================================
# port_hold.tcl : hold delay cells between the input pins and their buffers
# =============================================================================

# The port budgets let an input change at the mean clock arrival, and the
# registers that capture the inputs are clocked later than that mean, so most
# inputs need hold delay. The hold repair pads one load at a time and built a
# chain for nearly every register behind an input (run F6: 1,176 buffers on
# paths from the pins at the clock tree). A chain between the pin and its
# port buffer delays every load of the input at once. Stages are added while
# the worst hold slack from the pin misses the margin, and one that leaves
# less than the setup room from the same pin is taken out again.

namespace eval port_hold {
  variable count 0
}

proc port_hold::worst { port delay } {
  set path [lindex [find_timing_paths -from $port -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if { $path eq "" } {
    return 1e30
  }
  return [get_property $path slack]
}

proc port_hold::run { margin_ps setup_room_ps cell max_stages } {
  variable count
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set padded 0
  set short 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { [regexp {^(scan_en|scan_in|rst_n)} $name] } {
      continue
    }
    if { [worst $port min] >= $margin_ps } {
      continue
    }

    # At the pin, inside the core
    set bterm [$block findBTerm $name]
    set pin [$bterm getBBox]
    set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu) }]
    set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu) }]
    set net [get_nets [[$bterm getNet] getName]]

    set stages 0
    while { $stages < $max_stages && [worst $port min] < $margin_ps } {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      incr count
      insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
        -location [list $x $y] -buffer_name porthold_$count -net_name porthold_net_$count
      if { [worst $port max] < $setup_room_ps } {
        # remove_buffers with a name that matches nothing strips every buffer
        set stage [get_full_name [lindex [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]] 0]]
        if { ![string match porthold_* $stage] } {
          utl::error FLW 831 "Input hold delay: $name drives $stage, not a delay stage"
        }
        remove_buffers [list $stage]
        incr short
        break
      }
      incr stages
    }
    if { $stages > 0 } {
      incr added $stages
      incr padded
    }
  }
  utl::info FLW 830 "Input hold delay: $added $cell cells on $padded inputs, $short inputs stopped by setup"
  return $added
}
