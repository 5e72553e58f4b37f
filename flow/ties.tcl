# ============================================================================
# ties.tcl  Scan flops, then tie cells shared up to the fanout limit
# ============================================================================

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Every flop of the kit has a reset pin, and one without a reset holds it high
# by a tie. The stock repair gives each load a tie of its own, over 11,000 cells
# here. Its -max_fanout option is accepted but ignored by this OpenROAD, so
# the single-load ties are merged afterwards, eight loads to a tie (the kit's
# fanout limit), in order of the load's name so that the bits of one register
# share a tie.
set block [ord::get_db_block]

foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port

  set single {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $port]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
    set load [lindex $loads 0]
    lappend single [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $inst $net $load]
  }

  set kept 0
  set merged 0
  foreach entry [lsort -dictionary -index 0 $single] {
    lassign $entry name inst net load
    if {$kept == 0 || [llength [$shared getITerms]] > 8} {
      set shared $net
      incr kept
      continue
    }
    $load disconnect
    $load connect $shared
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr merged
  }
  puts "ties: $cell $kept kept, $merged merged into them"
}
