# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops fed by a net, directly or through buffers and inverters
proc flops_behind { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D" } {
      lappend found $inst
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[flops_behind [$out getNet]]
        }
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Reset synchronizer
# -----------------------------------------------------------------------------
# The first stage must feed nothing but the second, so the pair is stitched
# as one link and the first stage never ends a chain.
set first_stage [flops_behind [[$block findBTerm rst_n] getNet]]
if { [llength $first_stage] != 1 } {
  utl::error FLW 931 "Expected one flop behind rst_n, found [llength $first_stage]"
}
set first_stage [lindex $first_stage 0]
set second_stage [flops_behind [output_net $first_stage QN]]
if { [llength $second_stage] != 1 } {
  utl::error FLW 932 "Expected one second synchronizer stage, found [llength $second_stage]"
}
set second_stage [lindex $second_stage 0]

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Chains take equal slices of the flops from west to east, matching the
# order of their pins, and run north to south inside a slice.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && $inst ne $second_stage } {
    set box [$inst getBBox]
    lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [expr { [llength $flops] + 1 }]

set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end [expr { ($chain + 1) * [llength $flops] / $chain_count }]
  set slice [lsort -integer -decreasing -index 1 [lrange $flops $start [expr { $end - 1 }]]]
  set order {}
  foreach flop $slice {
    lappend order [lindex $flop 2]
    if { [lindex $flop 2] eq $first_stage } {
      lappend order $second_stage
    }
  }
  lappend chains $order
  set start $end
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# scan_out comes from a tie cell until now. Its loads move to the last flop's
# output and the tie cell goes.
proc drive_from { source_net port_net } {
  if { [llength [$port_net getITerms]] + [llength [$port_net getBTerms]] != 2 } {
    utl::error FLW 934 "[$port_net getName] does not run from one driver to one load"
  }
  set ties {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend ties [$iterm getInst]
    }
  }
  foreach tie $ties {
    if { ![string match TIE* [[$tie getMaster] getName]] } {
      utl::error FLW 933 "[$port_net getName] is driven by [$tie getName], not a tie cell"
    }
  }
  foreach iterm [$port_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $source_net
    }
  }
  foreach bterm [$port_net getBTerms] {
    $bterm disconnect
    $bterm connect $source_net
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $port_net
}

set index 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $flop QN]
  }

  set port_net [$scan_out getNet]
  set feed $port_net
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  drive_from $net $feed

  puts [format "Chain %2d: %5d flops, scan_in at x %.3f um" $index [llength $order] \
    [expr { double([[$scan_in getBBox] xMin]) / [$block getDbUnitsPerMicron] }]]
  incr index
}
puts "Scan: $total flops in $chain_count chains"
