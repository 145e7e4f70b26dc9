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
