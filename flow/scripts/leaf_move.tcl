# =============================================================================
# leaf_move.tcl : put each clock leaf buffer at the centre of its registers
# =============================================================================
# On run F3 the tree builder left leaf buffers of bank 4's read-data gate at
# their H-tree points, up to 53 um across and 31 um up from the registers
# that they drive (clkbuf_4_2__f_g_bank[4].u_bank/_143_ at 109.3, 87.5 um for
# six registers at 56, 56 um). Those leaf nets read 83.65 ps of clock slew at
# TT once routed, against 60 ps, and a smaller sink cluster diameter did not
# change them (run G6). Every tree buffer whose loads are registers (the tree
# builder's dummy loads, clkload*, aside) and whose registers' centre lies
# more than LEAF_MOVE_UM from it is moved to that centre, with its dummy
# loads; the wire then lies on the net above, whose driver has two to four
# loads. Sourced from cts_repair.tcl before the branches are balanced, so that
# the balancing counts the new wires; the caller legalizes.

namespace eval leaf_move {
  # The input net at the top of the chain of clock buffers above inst: every
  # leaf below one clock gate or tap shares it, and carries the same clock.
  proc root { inst } {
    set net ""
    while { 1 } {
      set in ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { set in [$iterm getNet] }
      }
      if { $in eq "" } { return $net }
      set net $in
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        return [$net getName]
      }
      set inst $driver
    }
  }

  proc middle { values } {
    set values [lsort -real $values]
    return [lindex $values [expr { [llength $values] / 2 }]]
  }

  # Leaf buffers: {inst {out_net root centre_x centre_y sink_iterms}}, the
  # centre being the median of their registers' centres
  proc leaves { } {
    set block [ord::get_db_block]
    set found [dict create]
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_* [$inst getName]] } { continue }
      set out ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } { set out [$iterm getNet] }
      }
      if { $out eq "" || $out eq "NULL" } { continue }
      set xs {}
      set ys {}
      set sinks {}
      set leaf 1
      foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if { $load eq $inst || [string match clkload* [$load getName]] } { continue }
        if { ![[$load getMaster] isSequential] } {
          set leaf 0
          break
        }
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lappend sinks $iterm
      }
      if { !$leaf || [llength $sinks] == 0 } { continue }
      dict set found $inst [list $out [root $inst] [middle $xs] [middle $ys] $sinks]
    }
    return $found
  }

  # Registers far from the rest of their leaf: on the global route of
  # commit 202b14d, two of bank 5's read-data registers sat 38 um from the
  # nine others of their leaf and were routed round the SRAM on M2 and M3
  # (82.2 ps of clock slew at TT against 47 ps at the others), and one of
  # write port 0's word1 registers 30 um from the four others of its leaf
  # (79.5 ps). Each register more than limit_um from its leaf's median
  # centre goes to the nearest leaf of the same clock (the same net above
  # the chain of clock buffers) whose centre is within limit_um of it, or
  # else to a copy of its leaf buffer placed among the registers so left.
  proc reassign { limit_um } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set all [leaves]
    set moved 0
    set kept 0
    set far [dict create]
    dict for {inst info} $all {
      lassign $info out root cx cy sinks
      foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set own [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
        if { $own <= $limit_um } { continue }
        set best ""
        set best_distance 1e30
        dict for {other other_info} $all {
          if { $other eq $inst } { continue }
          lassign $other_info other_out other_root ox oy
          if { $other_root ne $root } { continue }
          set distance [expr {(abs($x - $ox) + abs($y - $oy)) / $dbu}]
          if { $distance < $best_distance } {
            set best $other_out
            set best_distance $distance
          }
        }
        if { $best eq "" || $best_distance > $limit_um } {
          incr kept
          dict lappend far $inst $iterm
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
    utl::info FLW 818 [format "Registers moved to a nearer leaf of the same clock: %d; %d more than %.1f um from their leaf's centre with no leaf of their clock near" \
                         $moved $kept $limit_um]
    # The registers left far from their leaf get a leaf buffer of their own:
    # a copy of their leaf buffer, fed from the same net, at their centre.
    set copies 0
    dict for {inst iterms} $far {
      set input ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { set input $iterm }
      }
      set xs {}
      set ys {}
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      incr copies
      set master [$inst getMaster]
      set copy [odb::dbInst_create $block $master clkbuf_far_$copies]
      set net [odb::dbNet_create $block clknet_far_$copies]
      $net setSigType CLOCK
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      foreach iterm [$copy getITerms] {
        if { [$iterm isOutputSignal] } { $iterm connect $net }
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {round([middle $xs] - [$master getWidth] / 2.0)}] \
                        [expr {round([middle $ys] - [$master getHeight] / 2.0)}]
      $copy setPlacementStatus PLACED
      utl::info FLW 817 [format "  %s: %d registers from %s, at %.1f %.1f um" [$copy getName] [llength $iterms] \
                           [$inst getName] [expr {[middle $xs] / $dbu}] [expr {[middle $ys] / $dbu}]]
    }
    utl::info FLW 816 "Leaf buffer copies for registers far from their leaf: $copies"
    return $moved
  }

  proc run { limit_um } {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set worst 0.0
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_* [$inst getName]] } { continue }
      set out ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } { set out [$iterm getNet] }
      }
      if { $out eq "" || $out eq "NULL" } { continue }
      set xs {}
      set ys {}
      set dummies {}
      set leaf 1
      foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if { $load eq $inst } { continue }
        if { [string match clkload* [$load getName]] } {
          lappend dummies $load
          continue
        }
        if { ![[$load getMaster] isSequential] } {
          set leaf 0
          break
        }
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      if { !$leaf || [llength $xs] == 0 } { continue }
      set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set box [$inst getBBox]
      set bx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set by [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {(abs($cx - $bx) + abs($cy - $by)) / $dbu}]
      if { $distance <= $limit_um } { continue }
      set worst [expr {max($worst, $distance)}]
      foreach cell [concat [list $inst] $dummies] {
        set b [$cell getBBox]
        $cell setLocation [expr {round($cx - ([$b xMax] - [$b xMin]) / 2.0)}] \
                          [expr {round($cy - ([$b yMax] - [$b yMin]) / 2.0)}]
        $cell setPlacementStatus PLACED
      }
      incr moved
    }
    utl::info FLW 970 [format "Clock leaf buffers moved to their registers' centre: %d (farthest %.1f um, limit %.1f um)" \
                         $moved $worst $limit_um]
    return $moved
  }
}
