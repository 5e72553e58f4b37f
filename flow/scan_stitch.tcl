# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement within clock groups
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set chains_per_group 4
set lockup_master    sg13g2_dllrq_1
set tie_master       sg13g2_tiehi
set gate_master      sg13g2_and2_1

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name of the port behind a net and its buffers, empty if a cell drives it
proc source_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A root is a clock_mux whose scan input comes from clk_scan<g>; its
# functional input names the subtree (clk or clk_cfg).
set test_mode_net [[$block findBTerm test_mode] getNet]
set ::scan_roots [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  if {[pin_net $inst S] ne $test_mode_net} continue
  if {![regexp {^clk_scan(\d)$} [source_port [pin_net $inst A1]] -> group]} continue
  set functional [source_port [pin_net $inst A0]]
  dict set ::scan_roots [$inst getName] [list $group $functional]
  puts "scan_stitch: root [$inst getName] group $group subtree $functional"
}

# Returns {root branch} for a clock net, where branch is the lowest clock
# gate above the net or the root itself.
set ::clock_cache [dict create]
proc clock_branch {net} {
  set key [$net getName]
  if {[dict exists $::clock_cache $key]} {
    return [dict get $::clock_cache $key]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "scan_stitch: clock net $key has no driving cell"
  }
  set inst   [$driver getInst]
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $::scan_roots $name]} {
    set result [list $name $name]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set result [list [lindex [clock_branch [pin_net $inst CLK]] 0] $name]
  } elseif {[string match sg13g2_buf_* $master]} {
    set result [clock_branch [pin_net $inst A]]
  } else {
    error "scan_stitch: clock net $key is driven by $name ($master), not a buffer, gate or root"
  }
  dict set ::clock_cache $key $result
  return $result
}

# ----------------------------------------------------------------------------
# Scan flops by group, subtree and branch
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops in the design"
}

set members [dict create]
foreach inst $flops {
  lassign [clock_branch [pin_net $inst CLK]] root branch
  lassign [dict get $::scan_roots $root] group functional
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend members [list $group $functional $branch] [list [$inst getName] $x $y]
  set ::flop_root([$inst getName]) $root
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output feeds no other flop and no chain ends on it.
set ::follower [dict create]
foreach inst $flops {
  if {![string match *reset_sync*first_stage* [$inst getName]]} continue
  foreach iterm [[pin_net $inst Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      dict set ::follower [$inst getName] [[$iterm getInst] getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Nearest-neighbour order
# ----------------------------------------------------------------------------
# Orders items {name x y} from the cursor {x y}; returns the names and the
# last position.
proc nearest_order {items cursor} {
  lassign $cursor cx cy

  # Second stages wait for their first stage
  set names [lmap item $items {lindex $item 0}]
  set waiting [dict create]
  dict for {first second} $::follower {
    set index [lsearch -exact $names $second]
    if {$index >= 0 && [lsearch -exact $names $first] >= 0} {
      dict set waiting $first [lindex $items $index]
    }
  }
  set items [lmap item $items {
    if {[lsearch -exact [dict values $waiting] $item] >= 0} continue
    set item
  }]

  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      lassign $item name x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] name cx cy
    set items [lreplace $items $best $best]
    lappend order $name
    if {[dict exists $waiting $name]} {
      lassign [dict get $waiting $name] name cx cy
      lappend order $name
    }
  }
  return [list $order [list $cx $cy]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set scan_en_net [[$block findBTerm scan_en] getNet]
set total       [llength $flops]
set lockups     0
set chain_file  [file join $::env(RESULTS_DIR) scan_chains.tsv]
set chain_out   [open $chain_file w]
puts $chain_out "# chain\tposition\tgroup\tclock_root\tcell\tinstance"

foreach group [lsort -integer -unique [lmap key [dict keys $members] {lindex $key 0}]] {

  # Walk starts at the group's first scan input
  set box [[$block findBTerm "scan_in\[[expr {$group * $chains_per_group}]\]"] getBBox]
  set cursor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Subtree clk before clk_cfg, each clock branch in one piece
  set order {}
  set subtrees [dict filter $members script {key items} {expr {[lindex $key 0] == $group}}]
  foreach functional [lsort -unique [lmap key [dict keys $subtrees] {lindex $key 1}]] {
    set branches [dict filter $subtrees script {key items} {expr {[lindex $key 1] eq $functional}}]
    set centres {}
    dict for {key items} $branches {
      set sx 0
      set sy 0
      foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
      }
      lappend centres [list $key [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
    }
    lassign [nearest_order $centres $cursor] branch_order
    foreach key $branch_order {
      lassign [nearest_order [dict get $branches $key] $cursor] names cursor
      lappend order {*}$names
    }
  }

  set count [llength $order]
  puts [format "scan_stitch: group %d holds %d of %d scan flops (%.1f%%)" \
    $group $count $total [expr {100.0 * $count / $total}]]

  # Chain lengths differ by one at most
  set ends {}
  set end 0
  for {set c 0} {$c < $chains_per_group} {incr c} {
    incr end [expr {$count / $chains_per_group + ($c < $count % $chains_per_group)}]
    lappend ends $end
  }
  foreach end [lrange $ends 0 end-1] {
    set last [lindex $order [expr {$end - 1}]]
    if {[dict exists $::follower $last]} {
      # Moves the flop ahead of the pair behind it, so the chain ends on the
      # second stage
      set moved [lindex $order [expr {$end - 2}]]
      set order [lreplace $order [expr {$end - 2}] [expr {$end - 2}]]
      set order [linsert $order $end $moved]
    }
  }

  set start 0
  set chain [expr {$group * $chains_per_group}]
  foreach end $ends {
    set names [lrange $order $start [expr {$end - 1}]]
    set start $end

    # Head from scan_in
    set previous_net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst NULL
    set position 0
    foreach name $names {
      set inst [$block findInst $name]
      set root $::flop_root($name)

      # Lockup latch where the chain passes to the other subtree
      if {$previous_inst ne "NULL" && $::flop_root([$previous_inst getName]) ne $root} {
        set latch_name "scan_lockup_$chain"
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $latch_name]
        set tie   [odb::dbInst_create $block [$db findMaster $tie_master] "${latch_name}_tie"]
        set tie_net   [odb::dbNet_create $block "${latch_name}_reset_b"]
        set latch_net [odb::dbNet_create $block "${latch_name}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [pin_net $previous_inst CLK]
        [$latch findITerm Q] connect $latch_net
        set before [$previous_inst getLocation]
        set after  [$inst getLocation]
        set x [expr {([lindex $before 0] + [lindex $after 0]) / 2}]
        set y [expr {([lindex $before 1] + [lindex $after 1]) / 2}]
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        puts $chain_out "$chain\t-\t$group\t$::flop_root([$previous_inst getName])\tlockup\t$latch_name"
        set previous_net $latch_net
        incr lockups
      }

      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous_net
      set scan_enable [$inst findITerm SCE]
      $scan_enable disconnect
      $scan_enable connect $scan_en_net
      puts $chain_out "$chain\t$position\t$group\t$root\tflop\t$name"

      # A flop whose output nothing reads gets a net for the chain
      set previous_net [pin_net $inst Q]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_q_${chain}_$position"]
        [$inst findITerm Q] connect $previous_net
      }
      set previous_inst $inst
      incr position
    }

    # Tail through the test_mode gate, in place of the port's tie cell
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tie [driver_of $out_net]
    if {[llength [$out_net getBTerms]] != 1 || $tie eq "NULL"
        || ![string match sg13g2_tielo [[[$tie getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is not tied low alone on its net"
    }
    odb::dbInst_destroy [$tie getInst]
    set gate [odb::dbInst_create $block [$db findMaster $gate_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED

    puts [format "scan_stitch: chain %2d group %d length %d" $chain $group [llength $names]]
    incr chain
  }
}

close $chain_out

# Supply pins of every cell added since the grid, port buffers included
global_connect
puts "scan_stitch: $total scan flops, $lockups lockup latches, chains in $chain_file"
