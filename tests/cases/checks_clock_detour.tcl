# =============================================================================
# checks_clock_detour.tcl : four delay cells ahead of one register clock
# =============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# First scan flip-flop of the block
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    break
  }
}
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
lassign [$inst getLocation] x y

# Delay chain, placed on the register
for { set index 0 } { $index < 4 } { incr index } {
  set buffer [odb::dbInst_create $block $delay_cell clock_detour_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block clock_detour_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_pin disconnect
$clock_pin connect $net

write_db $::env(BAD_ODB)
puts "[$inst getName]: CLK behind four HB4xp67 cells in $::env(BAD_ODB)"
