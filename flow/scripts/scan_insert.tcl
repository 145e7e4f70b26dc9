# =============================================================================
# scan_insert.tcl : scan flops in place of plain flops
# =============================================================================

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 921 "Port scan_en has no net"
}

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------
# The kit's SDFH has the same D, CLK and QN as DFFHQN plus SI and SE, and no
# Q. Each flop is rebuilt as its scan twin under the same name, because
# swapMaster needs identical pins. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master eq "NULL" } {
    utl::error FLW 922 "No scan flop for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if { $plain } {
  utl::error FLW 923 "$plain flops have no scan twin"
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# Synthesis ties SE low. Its tie cells are removed once they drive nothing.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if { $tie_net ne "NULL" } {
    $test_enable disconnect
    lappend ties $tie_net
  }
  $test_enable connect $scan_enable
  incr gates
}

set removed 0
foreach net [lsort -unique $ties] {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
  if { [llength $loads] || [llength [$net getBTerms]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}

puts "Scan: $swapped flops swapped, $gates clock gates on scan_en, $removed tie cells removed"
