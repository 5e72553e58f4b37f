# ============================================================================
# teco_cfg_edit.tcl  One buffer more or less in clk_cfg delay chains
# ============================================================================
# TECO_CFG_EDITS lists pairs of a clk_cfg mux and an edit: a cell name
# (one more buffer of that cell next to the mux), 'swap:CELL' (the buffer
# next to the mux swapped to CELL) or 'remove' (that buffer taken out). The chain procedures are the repair stage's
# (flow/eco.tcl), which this session sources without running a step of it.
set ::env(ECO_STEP) library
if {[catch {source [file join [file dirname [file normalize [info script]]] eco.tcl]} message]
    && $message ne "eco: unknown step library"} {
  error "teco_cfg_edit: sourcing flow/eco.tcl stopped: $message"
}
foreach name {TECO_CFG_INPUT TECO_CFG_OUTPUT TECO_CFG_EDITS ECO_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "teco_cfg_edit: $name not given"
  }
}
open_design $::env(TECO_CFG_INPUT)
foreach {mux_name edit} $::env(TECO_CFG_EDITS) {
  set mux [$::block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "teco_cfg_edit: no mux $mux_name"
  }
  if {[string match swap:* $edit]} {
    set cell [string range $edit 5 end]
    set driver [net_driver [[$mux findITerm A0] getNet]]
    if {$driver eq "NULL" || ![string match cfg_delay_* [[$driver getInst] getName]]} {
      error "teco_cfg_edit: $mux_name has no chain buffer next to it"
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "teco_cfg_edit: no cell $cell"
    }
    set stage [$driver getInst]
    puts "teco_cfg_edit: $mux_name: [$stage getName] from [[$stage getMaster] getName] to $cell"
    $stage swapMaster $master
  } elseif {$edit eq "remove"} {
    if {![cfg_chain_remove $mux]} {
      error "teco_cfg_edit: $mux_name has no chain buffer to remove"
    }
    puts "teco_cfg_edit: $mux_name loses the chain buffer next to it"
  } else {
    set buffer [cfg_chain_add $mux $edit]
    puts "teco_cfg_edit: $mux_name takes [$buffer getName] ($edit)"
  }
}
legalize
write_db $::env(TECO_CFG_OUTPUT)
