# =============================================================================
# eco_hold.tcl : hold repair on the routed database, as a scripted stage
# =============================================================================
# Reads 5_route.odb of the variant and extracts it. Hold, slew and
# capacitance misses are first mended by threshold swaps, which change no
# wire (eco_vt.tcl); if nothing is left, the database is written without any
# new routing. Otherwise it repairs slew and capacitance and what is left of
# setup and hold at both corners with the extracted parasitics, legalizes
# the new buffers, clears the wires of every net whose
# pins were added, removed or moved, routes those nets again (incremental
# global and detailed route) and writes 5_route.odb back. The database as
# routed is kept as 5_route_pre_eco.odb, and the stage always starts from that
# copy, so that running it twice gives the same result.
#
# Run through the flow's 'run' target (flow.mk: eco-from-route).

source $::env(SCRIPTS_DIR)/load.tcl
set pre $::env(RESULTS_DIR)/5_route_pre_eco.odb
if { ![file exists $pre] } {
  file copy $::env(RESULTS_DIR)/5_route.odb $pre
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_route_pre_eco.sdc
}
file delete -force $::env(RESULTS_DIR)/5_route_swapped.odb $::env(RESULTS_DIR)/5_route_swapped.sdc
file copy -force $pre $::env(RESULTS_DIR)/5_eco_input.odb
file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.sdc $::env(RESULTS_DIR)/5_eco_input.sdc
load_design 5_eco_input.odb 5_eco_input.sdc

# Step times
set step_start [clock seconds]
proc eco_step { name } {
  set now [clock seconds]
  utl::info FLW 995 [format "ECO step %-22s %5d s" $name [expr { $now - $::step_start }]]
  set ::step_start $now
}

# Constraints against the routed tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
eco_step "read"

# -----------------------------------------------------------------------------
# Extraction, one SPEF read for each corner
# -----------------------------------------------------------------------------
# Extraction orders every wire (odb orderWires) and drops the patch wires
# that detailed routing added for minimum area, 84,101 of them on run F1. The
# routed database is therefore extracted in a separate session, and only the
# SPEF comes back into this one.
proc eco_extract { odb name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/${name}_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $script \
    >& $::env(LOG_DIR)/5_4_eco_${name}_extract.log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract $::env(RESULTS_DIR)/5_eco_input.odb 5_eco_before

proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
      utl::info FLW 990 [format "%s: worst %s slack at the %s corner %.1f" $label $delay $corner [get_property $path slack]]
    }
  }
}
eco_report "Routed"
eco_step "extraction"

# Endpoints below 0 ps of setup or hold at either corner, and pins over a
# slew or capacitance limit
proc eco_misses { } {
  set setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 814 "Misses: setup $setup, hold $hold, slew $slew, capacitance $cap endpoints or pins"
  set ::eco_electrical_misses [expr { $slew + $cap }]
  return [expr { $setup + $hold + $slew + $cap }]
}

proc eco_write { } {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  file delete $::env(RESULTS_DIR)/5_eco_input.odb $::env(RESULTS_DIR)/5_eco_input.sdc
}

# -----------------------------------------------------------------------------
# Threshold swaps, which change no wire (flow/scripts/eco_vt.tcl)
# -----------------------------------------------------------------------------
eco_misses
source [file join [file dirname [info script]] eco_vt.tcl]
# Data and configuration inputs, with the input hold target (config.mk)
set eco_inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {^(scan_en|rst_n)} [get_full_name $port]] } {
    lappend eco_inputs $port
  }
}
eco_vt::run $::env(ECO_HOLD_TARGET) $::env(ECO_SETUP_TARGET) 2 $eco_inputs $::env(ECO_INPUT_HOLD_TARGET)
eco_step "threshold swaps"
eco_report "After threshold swaps"
if { [eco_misses] == 0 } {
  utl::info FLW 813 "Nothing is left for buffers: the routed database is written with its threshold swaps, and no net is routed again"
  eco_write
  eco_step "write"
  exit 0
}

# The database with its swaps is kept, so that a buffer repair that fails or
# grows too large falls back to it (flow.mk: eco-from-route).
orfs_write_db $::env(RESULTS_DIR)/5_route_swapped.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_swapped.sdc

# What is left is repaired with buffers and resizing against the routed
# parasitics, with small margins of its own: the flow's margins (30% of slew,
# 15 ps of hold) would add buffers on hundreds of nets that meet their limits.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_TARGET)

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Pins of every signal net, to find nets whose connections change without
# any instance being added, resized or moved (pin swaps, removed buffers)
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
# The design repair sizes nets on its own estimate (EST-0027: no estimated
# parasitics, so wire load), not on the extracted parasitics that the misses
# above count. On run F6 it buffered 10 nets that met their limits on the
# extracted parasitics (slew and capacitance misses 0). It therefore runs
# only where the extracted parasitics show a slew or capacitance miss.
if { $::eco_electrical_misses > 0 } {
  repair_design_helper
} else {
  utl::info FLW 823 "No slew or capacitance miss on the extracted parasitics: design repair left out"
}
repair_timing_helper -setup
# Hold is repaired in one pass with scan_en free, as in the flow's
# constraints. Both sign-off modes have the same minimum delays and hold
# uncertainty, func only removes paths by holding scan_en at 0, and shift
# leaves it free, so this pass sees every hold check of both, the paths from
# scan_en to the scan-enable pins and every gated register included. Holding
# scan_en at 1 would stop the clock gates in OpenSTA. Setup stays protected
# at the functional period.
utl::info FLW 824 "Hold repair with scan_en free (func and shift)"
repair_timing_helper -hold -max_iterations $::env(ECO_HOLD_MAX_ITERATIONS) \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
eco_step "repair"

# Only new and resized cells may move: the first attempt (run E1) let the
# legalizer move 6,344 instances, and the incremental global route of their
# 9,539 nets had not ended after 55 minutes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 991 "Placement violations after repair [check_placement -verbose]."
eco_step "legalization"

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------
# Nets of every instance that is new, resized or moved, and every net whose
# pins changed, lose their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr { [dict size $before] + $changed - [llength [$block getInsts]] }]
set repinned 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set touched $name $net
    incr repinned
  }
}
# Cells named by an earlier attempt's DRT-1231 (flow.mk: eco-from-route)
# have every signal net routed again. On run F6 the detailed route stopped at
# once on u_write_port_0/entry_data[0][937] SE, a cell that the repair had
# not touched, in every attempt that kept its wires (trials e13 to e15);
# with its four nets routed again it passed (trial e16).
set rerouted 0
if { [env_var_exists_and_non_empty ECO_REROUTE_FILE] && [file exists $::env(ECO_REROUTE_FILE)] } {
  set channel [open $::env(ECO_REROUTE_FILE)]
  foreach name [lsort -unique [split [string trim [read $channel]] "\n"]] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 825 "Cell $name of an earlier DRT-1231 is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] } {
        dict set touched [$net getName] $net
        incr rerouted
      }
    }
    utl::info FLW 826 "Nets of $name routed again after an earlier DRT-1231"
  }
  close $channel
}
foreach {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "Instances added, resized or moved: $changed, removed: $removed; nets to route again: [dict size $touched] ($repinned by changed pins only, $rerouted after an earlier DRT-1231)"

# A larger change belongs before detailed routing, so the routed database is
# then kept as it was and the misses go to sign-off.
if { $changed > $::env(ECO_MAX_CHANGES) } {
  utl::warn FLW 994 "The ECO changed $changed instances, over $::env(ECO_MAX_CHANGES); the routed database is kept with its threshold swaps only"
  file copy -force $::env(RESULTS_DIR)/5_route_swapped.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route_swapped.sdc $::env(RESULTS_DIR)/5_route.sdc
  file delete $::env(RESULTS_DIR)/5_eco_input.odb $::env(RESULTS_DIR)/5_eco_input.sdc
  exit 0
}
if { $changed == 0 && [dict size $touched] == 0 } {
  utl::info FLW 812 "The buffer repair changed nothing: the routed database is written with its threshold swaps"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_write
  exit 0
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_step "global route"

# The routed database still holds the global-route guides of every net.
# Detailed routing reads all of them and assigns tracks to nets that keep
# their wires, so the guides of those nets are removed.
set kept 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 996 "Guides removed from $kept nets that keep their wires"

# The clock nets above the leaves carry non-default rules (the tree
# builder's CTS_NDR_* and clock_trunk). Detailed routing judges their
# existing wires against those rules again, and on F4's routed database it
# read 771 spacing markers on M1 and M2, 555 of them on the roots of the
# gated branches (clknet_0_*) and most of the rest on their split nets,
# against VDD and VSS, where the first route had left none (run E11). The
# search and repair then tore up untouched nets beside those markers, and
# lost pin access on one of them in its third pass (DRT-1231, runs E4, E6,
# E8 and E9). Nets that keep their wires were routed under their rules
# already, so the rules are taken off them for this route.
set ndr_off 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_off
  }
}
utl::info FLW 819 "Non-default rules taken off $ndr_off nets that keep their wires"

# -----------------------------------------------------------------------------
# Routing, fill and supplies
# -----------------------------------------------------------------------------
global_connect
set_propagated_clock [all_clocks]
set end_iteration 64
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter $end_iteration
eco_step "detailed route"

# A route that ends with violations (run F12: 591 markers, from 63 after the
# first passes, around the hold buffers among write port 1's head entry) is
# not delivered: the routed database is kept with its threshold swaps, and the
# hold misses go to sign-off.
set drc_file $::env(REPORTS_DIR)/5_eco_drc.rpt
set drc_count 0
if { [file exists $drc_file] } {
  set channel [open $drc_file]
  foreach line [split [read $channel] "\n"] {
    if { [string match "*violation type*" $line] } {
      incr drc_count
    }
  }
  close $channel
}
if { $drc_count > 0 } {
  utl::warn FLW 997 "The ECO route left $drc_count violations; the routed database is kept with its threshold swaps only"
  file copy -force $::env(RESULTS_DIR)/5_route_swapped.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route_swapped.sdc $::env(RESULTS_DIR)/5_route.sdc
  file delete $::env(RESULTS_DIR)/5_eco_input.odb $::env(RESULTS_DIR)/5_eco_input.sdc
  exit 0
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 993 "Nets are left unrouted after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_step "fill"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
eco_step "write"

eco_extract $::env(RESULTS_DIR)/5_route.odb 5_eco_after
eco_report "After the ECO"
eco_step "extraction"
file delete $::env(RESULTS_DIR)/5_eco_input.odb $::env(RESULTS_DIR)/5_eco_input.sdc
