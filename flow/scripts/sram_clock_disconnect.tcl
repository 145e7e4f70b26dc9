# =============================================================================
# sram_clock_disconnect.tcl : SRAM clock pins off the net before CTS
# =============================================================================

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of the registers that capture their data. Their clock pins are
# taken off the net here and joined to the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] eq "NULL" } {
    utl::error FLW 960 "[$inst getName] has no clock net"
  }
  $iterm disconnect
  lappend ::sram_clock_insts [$inst getName]
}

if { [llength $::sram_clock_insts] != 6 } {
  utl::error FLW 961 "Expected 6 fakeram_256x128 instances, found [llength $::sram_clock_insts]"
}
utl::info FLW 962 "SRAM clock pins disconnected: [join $::sram_clock_insts {, }]"
