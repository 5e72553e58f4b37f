# ============================================================================
# teco_cfg_edit.tcl  One buffer more or less in the clock muxes' delay chains
# ============================================================================
# TECO_CFG_EDITS lists pairs of a clock mux and an edit: a cell name (one
# more buffer of that cell next to the mux), 'swap:CELL' (the buffer next to
# the mux swapped to CELL) or 'remove' (that buffer taken out). An edit
# without a prefix changes the clk_cfg chain on the mux's functional input
# A0; one prefixed 'scan:' (scan:CELL, scan:swap:CELL, scan:remove) changes
# the scan clock chain on its input A1. The chain procedures are the repair
# stage's (flow/eco.tcl), which this session sources without running a step
# of it.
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

# The scan chain's edits, named as the clock tree's chain step names its
# buffers (scan_delay_MUX_N, flow/cts_clock_groups.tcl)
proc scan_chain_add {mux master} {
  set input [$mux findITerm A1]
  set prefix "scan_delay_[mux_name $mux]"
  set index [fresh_name $prefix]
  lassign [$mux getLocation] x y
  set source [$input getNet]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${prefix}_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${prefix}_net_$index]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  return $buffer
}

proc scan_chain_stage {mux} {
  set net [[$mux findITerm A1] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2
      || ![string match "scan_delay_[mux_name $mux]_*" [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc scan_chain_remove {mux} {
  set buffer [scan_chain_stage $mux]
  if {$buffer eq "NULL"} {
    return 0
  }
  set input  [$mux findITerm A1]
  set net    [$input getNet]
  set source [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

open_design $::env(TECO_CFG_INPUT)
foreach {mux_name edit} $::env(TECO_CFG_EDITS) {
  set mux [$::block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "teco_cfg_edit: no mux $mux_name"
  }
  if {[string match scan:* $edit]} {
    set edit [string range $edit 5 end]
    if {[string match swap:* $edit]} {
      set stage [scan_chain_stage $mux]
      if {$stage eq "NULL"} {
        error "teco_cfg_edit: $mux_name has no scan chain buffer next to it"
      }
      set master [[ord::get_db] findMaster [string range $edit 5 end]]
      if {$master eq "NULL"} {
        error "teco_cfg_edit: no cell [string range $edit 5 end]"
      }
      puts "teco_cfg_edit: $mux_name scan chain: [$stage getName] from [[$stage getMaster] getName] to [$master getName]"
      $stage swapMaster $master
    } elseif {$edit eq "remove"} {
      if {![scan_chain_remove $mux]} {
        error "teco_cfg_edit: $mux_name has no scan chain buffer to remove"
      }
      puts "teco_cfg_edit: $mux_name loses the scan chain buffer next to it"
    } else {
      if {[[ord::get_db] findMaster $edit] eq "NULL"} {
        error "teco_cfg_edit: no cell $edit"
      }
      set buffer [scan_chain_add $mux $edit]
      puts "teco_cfg_edit: $mux_name scan chain takes [$buffer getName] ($edit)"
    }
  } elseif {[string match swap:* $edit]} {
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
