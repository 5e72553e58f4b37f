# ============================================================================
# cts_clock_groups.tcl  Clock tree walks shared by the tree hooks
# ============================================================================

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc early_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_min_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Sinks below a net, through buffers and clock gates, as {iterm kind} with
# kind free, gated or sram
proc clock_sinks {net {gated 0}} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet] $gated]
    } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] 1]
    } elseif {[$master isBlock]} {
      lappend sinks [list $iterm sram]
    } elseif {[$master isSequential]} {
      lappend sinks [list $iterm [expr {$gated ? "gated" : "free"}]]
    }
  }
  return $sinks
}

# Nets of the free tree below a net, through the tree's own buffers
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match sram_clkbuf_* [$inst getName]]} continue
    set child [[$inst findITerm X] getNet]
    if {$child ne "NULL"} {
      lappend nets {*}[tree_nets $child]
    }
  }
  return $nets
}

# Group roots: the clock muxes, u_clock_mux_g* on clk and u_clock_mux_cfg_*
# on clk_cfg
proc group_muxes {pattern} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend muxes $inst
    }
  }
  return $muxes
}

proc register_mean {muxes} {
  set arrivals {}
  foreach mux $muxes {
    foreach sink [clock_sinks [[$mux findITerm X] getNet]] {
      lassign $sink iterm kind
      if {$kind ne "sram"} {
        lappend arrivals [late_arrival $iterm]
      }
    }
  }
  return [mean $arrivals]
}
