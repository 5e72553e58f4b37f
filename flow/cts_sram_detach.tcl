# ============================================================================
# cts_sram_detach.tcl  SRAM clock pins taken off the register tree
# ============================================================================

# The SRAMs are clocked from an earlier point of the tree than their
# registers, which gives their inputs hold margin. Their clock pins leave the
# nets here, so that the tree builder balances registers and clock gates
# alone, and cts_repair.tcl joins them to the tree again.
set ::cells_before_tree [llength [[ord::get_db_block] getInsts]]
set ::sram_clock_pins   {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_sram_detach: [llength $::sram_clock_pins] SRAM clock pins detached"

source [file join [file dirname [info script]] cell_padding.tcl]
