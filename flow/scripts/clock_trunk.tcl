# =============================================================================
# clock_trunk.tcl : fixed clock trunk from clk to the taps
# =============================================================================

source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] sram_clock_disconnect.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trunk_buffer { name master x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 980 "Clock trunk buffer $master not found"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set x [expr { round($x * $dbu - [$cell getWidth] / 2.0) }]
  set y [expr { round($y * $dbu - [$cell getHeight] / 2.0) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net { name driver } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The root stands under the clk pin. Three spine buffers, 15 um above the
# macro row, feed seven taps: the west region in two halves, the three macro
# channels and the east region in two halves. Each tap has one buffer for
# its clock gates, whose net is left as built, and all but the south-west tap
# one for its ungated registers, whose net gets a tree from the tree builder.
# The south-west tap serves only the clock gates of the write ports' south
# end: from the first channel's tap they stood up to 80 um away, and on run
# F5's global route three of their clock pins read 326 ps at SS, over the
# 320 ps limit (trial t5 in the run records: none over with this tap).
set root_master  BUFx24_ASAP7_75t_SL
set spine_master BUFx24_ASAP7_75t_SL
set gate_master  BUFx24_ASAP7_75t_SL
set reg_master   BUFx12_ASAP7_75t_SL

set spines {
  west   36.0  100.0
  middle 104.0 100.0
  east   175.0 100.0
}

#          name      spine   x      y      buffers
set taps {
  west      west   16.0  104.0  {gate reg}
  west_s    west   16.0   40.0  {gate}
  channel1  west   54.5   62.0  {gate reg}
  channel2  middle 102.0  62.0  {gate reg}
  channel3  east  149.4   62.0  {gate reg}
  east_n    east  200.0  112.0  {gate reg}
  east_s    east  200.0   56.0  {gate reg}
}

set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set root_y [expr { [$pin_box yMin] / $dbu - 6.0 }]

# Sinks, taken off clk before the trunk is joined to it
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}

# Clock gate drive
# ICGx1 gave 65 ps of slew into the first buffer of its tree at SS with only
# 5 fF of load. The larger gates differ in their output stage alone, with the
# same clock pin load and one site more.
if { [info exists ::env(CLOCK_GATE_TREE_CELL)] && $::env(CLOCK_GATE_TREE_CELL) ne "" } {
  set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
  if { $gate_cell eq "NULL" } {
    utl::error FLW 985 "Clock gate $::env(CLOCK_GATE_TREE_CELL) not found"
  }
  foreach iterm $gates {
    [$iterm getInst] swapMaster $gate_cell
  }
  utl::info FLW 986 "[llength $gates] clock gates sized to $::env(CLOCK_GATE_TREE_CELL)"
}

# Large gated nets
# A gate with several hundred registers spread over the west region took three
# buffer levels and 160 ps below it. Such a gate is cloned, one copy for each
# group of at most CLOCK_GATE_MAX_SINKS registers found by k-means on their
# places, each copy at its group's centre with the same enable and test enable.
proc split_gate { gate_iterm limit } {
  set block [ord::get_db_block]
  set gate [$gate_iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    return {}
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  set count [llength $sinks]
  if { $count <= $limit } {
    return {}
  }
  set groups [expr { int(ceil(double($count) / $limit)) }]

  # Places, and starting centres spread along the longer side
  set points {}
  foreach iterm $sinks {
    lappend points [[$iterm getInst] getLocation]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set order [lsort -integer -indices [lmap point $points { lindex $point $axis }]]
  set centres {}
  for { set group 0 } { $group < $groups } { incr group } {
    set index [lindex $order [expr { int(($group + 0.5) * $count / $groups) }]]
    lappend centres [lindex $points $index]
  }

  for { set round 0 } { $round < 12 } { incr round } {
    set members [lrepeat $groups {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance 1e30
      set group 0
      foreach centre $centres {
        set distance [expr { abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) }]
        if { $distance < $best_distance } {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres {}
    foreach group_members $members {
      if { [llength $group_members] == 0 } {
        lappend centres [lindex $points 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach index $group_members {
        incr sum_x [lindex $points $index 0]
        incr sum_y [lindex $points $index 1]
      }
      lappend centres [list [expr { $sum_x / [llength $group_members] }] [expr { $sum_y / [llength $group_members] }]]
    }
  }

  # The first group stays on the original gate
  set clones {}
  set master [$gate getMaster]
  for { set group 1 } { $group < $groups } { incr group } {
    set group_members [lindex $members $group]
    if { [llength $group_members] == 0 } {
      continue
    }
    set name "[$gate getName]_split$group"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if { $net ne "NULL" } {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_split$group"]
    $net setSigType [$gated getSigType]
    [$clone findITerm GCLK] connect $net
    foreach index $group_members {
      set iterm [lindex $sinks $index]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [lindex $centres $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clones [$clone findITerm CLK]
  }
  lassign [lindex $centres 0] x y
  $gate setLocation $x $y
  return $clones
}

if { [info exists ::env(CLOCK_GATE_MAX_SINKS)] && $::env(CLOCK_GATE_MAX_SINKS) > 0 } {
  set clones {}
  foreach iterm $gates {
    lappend clones {*}[split_gate $iterm $::env(CLOCK_GATE_MAX_SINKS)]
  }
  utl::info FLW 987 "[llength $clones] clock gate copies added for gated nets over $::env(CLOCK_GATE_MAX_SINKS) registers"
  lappend gates {*}$clones
}

set root [trunk_buffer clktrunk_root $root_master $root_x $root_y]
[$root findITerm A] connect $clock_net
set root_net [trunk_net clktrunk_root_net $root]
set trunk_nets [list $root_net]

foreach {name x y} $spines {
  set inst [trunk_buffer clktrunk_spine_$name $spine_master $x $y]
  [$inst findITerm A] connect $root_net
  set spine_net($name) [trunk_net clktrunk_spine_${name}_net $inst]
  lappend trunk_nets $spine_net($name)
}

set tap_names {}
foreach {name spine x y kinds} $taps {
  set tap_kinds($name) $kinds
  foreach kind $kinds {
    set inst [trunk_buffer clktap_${name}_$kind [set ${kind}_master] $x $y]
    [$inst findITerm A] connect $spine_net($spine)
    set tap_net($name,$kind) [trunk_net clktap_${name}_${kind}_net $inst]
  }
  lappend trunk_nets $tap_net($name,gate)
  set tap_point($name) [list $x $y]
  lappend tap_names $name
}

# -----------------------------------------------------------------------------
# Sinks to the nearest tap
# -----------------------------------------------------------------------------
proc nearest_tap { iterm kind } {
  upvar tap_point tap_point
  upvar tap_kinds tap_kinds
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 1e30
  foreach name [array names tap_point] {
    if { $kind ni $tap_kinds($name) } {
      continue
    }
    lassign $tap_point($name) tx ty
    set d [expr { abs($x / double($dbu) - $tx) + abs($y / double($dbu) - $ty) }]
    if { $d < $best_distance } {
      set best $name
      set best_distance $d
    }
  }
  return $best
}

foreach name $tap_names {
  set count($name,gate) 0
  set count($name,reg) 0
}
foreach iterm $gates {
  set name [nearest_tap $iterm gate]
  $iterm connect $tap_net($name,gate)
  incr count($name,gate)
}
foreach iterm $registers {
  set name [nearest_tap $iterm reg]
  $iterm connect $tap_net($name,reg)
  incr count($name,reg)
}
foreach name $tap_names {
  utl::info FLW 981 [format "Clock tap %-9s %s: %3d clock gates, %3d registers" $name $tap_point($name) \
                       $count($name,gate) $count($name,reg)]
}

# -----------------------------------------------------------------------------
# Wide wires on the trunk
# -----------------------------------------------------------------------------
# The global router has no layer range for one net, so the trunk gets only
# the wider spacing and the platform's clock layers (M4 to M7). The wires keep
# their default width, because the kit's width tables allow no width between
# one and five times the minimum on M4 to M7, and the doubled width of run R3
# left the router with non-rectangular shapes on the trunk nets (Rect Only).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# -----------------------------------------------------------------------------
# Nets for the tree builder
# -----------------------------------------------------------------------------
# Only the register taps and the gated nets get a tree. The trunk and the
# clock gates' tap nets are left as built.
set ::clock_tree_nets {}
foreach name $tap_names {
  if { "reg" in $tap_kinds($name) } {
    lappend ::clock_tree_nets [$tap_net($name,reg) getName]
  }
}
foreach iterm $gates {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  if { $gated ne "NULL" } {
    lappend ::clock_tree_nets [$gated getName]
  }
}
# The tree builder splits the names at spaces and takes each one as it stands
# in the database, escaped brackets included, so they are joined, not quoted.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $::clock_tree_nets]]]
utl::info FLW 982 "Clock trunk: [llength $trunk_nets] nets, [llength $::clock_tree_nets] nets left to the tree builder"
