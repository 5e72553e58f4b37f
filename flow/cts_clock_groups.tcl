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

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# Adds buffers between a mux input and its net, or takes out the ones next to
# the mux, until the arrival that measure returns lies within 0.05 ns of
# target. Edits happen between the commands begin and refresh, and refresh
# must leave the timer's parasitics current.
proc trim_chain {mux pin target measure prefix step begin refresh} {
  set block     [ord::get_db_block]
  set delay_buf [[ord::get_db] findMaster sg13g2_buf_2]
  set input     [$mux findITerm $pin]
  lassign [$mux getLocation] x y
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set deficit [expr {$target - [{*}$measure]}]
    set change  [expr {int(round($deficit / $step))}]
    if {abs($deficit) < 0.05 || $change == 0} break

    {*}$begin
    set done 0
    if {$change > 0} {
      for {set i 0} {$i < $change} {incr i} {
        set index 0
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
          incr index
        }
        set source [$input getNet]
        set buffer [odb::dbInst_create $block $delay_buf ${prefix}_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        incr done
      }
    } else {
      for {set i 0} {$i < -$change} {incr i} {
        set net    [$input getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
        set buffer [$driver getInst]
        if {![string match ${prefix}_* [$buffer getName]]} break
        set source [[$buffer findITerm A] getNet]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr done -1
      }
    }
    {*}$refresh
    if {$done == 0} break
    incr total $done
    set gain [expr {abs($deficit - ($target - [{*}$measure]))}]
    set step [expr {max(0.03, $gain / abs($done))}]
  }
  return $total
}

proc mux_name {mux} {
  return [regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
}

# Mean register arrival of each mux's subtree on the scan clocks, with
# test_mode held high and a probe clock on the four ports
proc scan_probe_on {} {
  create_clock -name scan_probe -period 40.0 [get_ports {clk_scan0 clk_scan1 clk_scan2 clk_scan3}]
  set_propagated_clock [get_clocks scan_probe]
  set_case_analysis 1 [get_ports test_mode]
}

proc scan_probe_off {} {
  set_case_analysis 0 [get_ports test_mode]
  delete_clock [get_clocks scan_probe]
}

# Each clk_cfg mux's registers to the mean of the clk registers on the
# functional input, then every subtree to the latest on the scan input
proc balance_chains {step begin refresh} {
  set block [ord::get_db_block]
  set core_mean [register_mean [group_muxes u_clock_mux_g*]]
  foreach mux [group_muxes u_clock_mux_cfg_*] {
    set before [register_mean [list $mux]]
    set count [trim_chain $mux A0 $core_mean [list register_mean [list $mux]] \
      "cfg_delay_[mux_name $mux]" $step $begin $refresh]
    puts [format "chains: %s functional registers from %.3f to %.3f ns by %+d buffers, clk registers %.3f ns" \
      [$mux getName] $before [register_mean [list $mux]] $count $core_mean]
  }

  scan_probe_on
  set scan_muxes [concat [group_muxes u_clock_mux_g*] [group_muxes u_clock_mux_cfg_*]]
  set arrivals {}
  foreach mux $scan_muxes {
    lappend arrivals [register_mean [list $mux]]
  }
  set scan_latest [tcl::mathfunc::max {*}$arrivals]
  foreach mux $scan_muxes {
    set before [register_mean [list $mux]]
    set count [trim_chain $mux A1 $scan_latest [list register_mean [list $mux]] \
      "scan_delay_[mux_name $mux]" [expr {$step + 0.05}] $begin $refresh]
    puts [format "chains: %s scan registers from %.3f to %.3f ns by %+d buffers, latest %.3f ns" \
      [$mux getName] $before [register_mean [list $mux]] $count $scan_latest]
  }
  set arrivals {}
  foreach mux $scan_muxes {
    lappend arrivals [register_mean [list $mux]]
  }
  puts [format "chains: scan subtrees spread %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  scan_probe_off
}

# ----------------------------------------------------------------------------
# SRAM clock feeds
# ----------------------------------------------------------------------------
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Net of the tree below root whose arrival, with 0.2 ns a millimetre of wire
# to (x, y), lies nearest target. Wire beyond 0.3 mm costs 2 ns a millimetre,
# since a long branch also slows the net's other sinks.
proc nearest_feed {root x y target {keep NULL}} {
  set best  NULL
  set score 1e9
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ($net ne $keep && [llength [$net getITerms]] > 8)} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1.0e6}]
    set cost [expr {abs([late_arrival $driver] + 0.2 * $distance - $target) \
                    + 2.0 * max(0.0, $distance - 0.3)}]
    if {$cost < $score} {
      set score $cost
      set best  $net
    }
  }
  return $best
}

# Mean late clock arrival at the registers that launch into a macro's inputs
# other than its clocks, the registers against which the clock-tree check
# (scripts/clock_tree_check.tcl) measures the lead. On run r16 the feeds were
# picked against all registers of the macro's wrapper and kept at a lead of
# about 0.5 ns, where the check read 0.233 to 0.254 ns against the launching
# registers for five macros.
proc launch_mean {macro} {
  set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input && name !~ *CLK"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![$start is_top_level_port] && [get_property $start is_register_clock]} {
      lappend arrivals [get_property $start arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    return none
  }
  return [mean $arrivals]
}

# Latest clock arrival at a macro's clock pins
proc macro_clock_arrival {macro} {
  set arrivals {}
  foreach iterm [$macro getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend arrivals [late_arrival $iterm]
    }
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# Each SRAM's clock buffer moves to the tree net that brings the SRAM's clock
# pins to lead the registers that launch into it by lead ns, where it misses
# that by more than 0.1 ns.
proc refeed_srams {lead begin refresh} {
  set block [ord::get_db_block]
  set moves {}
  foreach buffer [$block getInsts] {
    if {![string match sram_clkbuf_* [$buffer getName]]} continue
    set input     [$buffer findITerm A]
    set feed      [$input getNet]
    # Repair may have buffered the feed's output, so the macro's clock pin
    # is found through buffers.
    set macro_pin NULL
    foreach sink [clock_sinks [[$buffer findITerm X] getNet]] {
      if {[lindex $sink 1] eq "sram"} {
        set macro_pin [lindex $sink 0]
        break
      }
    }
    if {$macro_pin eq "NULL"} continue
    set macro     [$macro_pin getInst]
    set registers [launch_mean $macro]
    if {$registers eq "none"} {
      error "sram_feed: no register launches into [$macro getName]"
    }
    set arrival   [macro_clock_arrival $macro]
    set error     [expr {$registers - $arrival - $lead}]
    if {abs($error) < 0.1} {
      puts [format "sram_feed: %s leads by %.3f ns, kept" [$macro getName] [expr {$registers - $arrival}]]
      continue
    }
    lassign [$buffer getLocation] x y
    set target [expr {[late_arrival [net_driver $feed]] + $error}]
    set best   [nearest_feed [tree_root $feed] $x $y $target $feed]
    if {$best eq "NULL" || $best eq $feed} {
      puts [format "sram_feed: %s leads by %.3f ns, and no other feed comes nearer" \
        [$macro getName] [expr {$registers - $arrival}]]
      continue
    }
    lappend moves [list $input $best]
    puts [format "sram_feed: %s leads by %.3f ns, feed %s to %s" [$macro getName] \
      [expr {$registers - $arrival}] [$feed getName] [$best getName]]
  }
  if {[llength $moves] == 0} return
  {*}$begin
  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  {*}$refresh
}
