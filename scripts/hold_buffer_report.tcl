# =============================================================================
# hold_buffer_report.tcl : hold buffers counted by the pin they protect
# =============================================================================

# Usage: ODB=<database> openroad -no_init -no_splash -exit scripts/hold_buffer_report.tcl
# Hold buffers are the cells named hold* or holdpatch_* by repair_timing
# and hold_patch.tcl, and porthold_* by port_hold.tcl (class input_pin). Each
# other one is followed through buffers to the first other pin it reaches,
# which gives its class.
if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  puts "FAIL hold_buffer_report: database not given or not found"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc hold_name { inst } {
  return [regexp {(^|/)(hold(patch_)?|porthold_)[0-9]+$} [string map {\\ {}} [$inst getName]]]
}

# Pins reached through buffers
proc reached { inst depth } {
  set found {}
  if { $depth > 64 } {
    return $found
  }
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$load getMaster] getName]] } {
        lappend found {*}[reached $load [expr { $depth + 1 }]]
      } else {
        lappend found $iterm
      }
    }
    if { [llength [[$out getNet] getBTerms]] > 0 } {
      lappend found port
    }
  }
  return $found
}

set counts [dict create input_pin 0 scan_input 0 functional 0 sram_input 0 output_port 0 none 0]
set total 0
foreach inst [$block getInsts] {
  if { ![hold_name $inst] } {
    continue
  }
  incr total
  if { [string match porthold_* [$inst getName]] } {
    dict incr counts input_pin
    continue
  }
  set class none
  foreach pin [reached $inst 0] {
    if { $pin eq "port" } {
      set class output_port
      break
    }
    set master [[$pin getInst] getMaster]
    set name [[$pin getMTerm] getName]
    if { [$master isBlock] } {
      set class sram_input
    } elseif { [string match SDF* [$master getName]] && $name eq "SI" } {
      set class scan_input
    } else {
      set class functional
    }
    break
  }
  dict incr counts $class
}

puts "hold buffers in [file tail $::env(ODB)]: $total"
dict for {class count} $counts {
  puts [format "  %-12s %6d" $class $count]
}
if { $total == 0 } {
  puts "note: no hold buffers found by name"
}
