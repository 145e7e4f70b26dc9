# =============================================================================
# cell_report.tcl : cell counts by unit and threshold voltage
# =============================================================================

if { ![info exists ::env(FLOW_ODB)] || ![file readable $::env(FLOW_ODB)] } {
  puts stderr "cell_report: no database to read (FLOW_ODB)"
  exit 1
}
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------
# A unit is the first level of the instance name. Cells that the flow adds at
# the top level, such as port buffers, count under "top".
set units {}
set flavors {L 0 R 0 SL 0}
set total 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [string match TAPCELL* $master] } {
    continue
  }
  set unit top
  regexp {^([^/]+)/} [$inst getName] -> unit
  dict incr units $unit
  incr total
  if { [regexp {^(DFF|SDF)} $master] } {
    incr flops
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor] } {
    dict incr flavors $flavor
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts "Cells by unit in [file tail $::env(FLOW_ODB)]"
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-28s %8d" $unit [dict get $units $unit]]
}
puts [format "  %-28s %8d" total $total]
puts [format "  %-28s %8d" flip-flops $flops]
puts "Cells by threshold voltage"
foreach {flavor name} {L LVT R RVT SL SLVT} {
  set count [dict get $flavors $flavor]
  puts [format "  %-28s %8d  %5.1f%%" $name $count [expr { 100.0 * $count / max($total, 1) }]]
}
