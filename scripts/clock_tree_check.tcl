# ============================================================================
# clock_tree_check.tcl  Insertion, skew, stagger and hold-buffer share
# ============================================================================

set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc judge {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    fail $text
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_LIBERTY CLOCK_MODE} {
  if {[setting $name ""] eq ""} {
    fail "$name not given, nothing measured"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
if {$corner ni {slow fast} || $mode ni {func shift capture}} {
  fail "corner $corner or mode $mode unknown, nothing measured"
  exit 1
}
puts "INFO  $::env(CLOCK_ODB), $corner corner, $mode mode"

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

set spef [setting CLOCK_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
  puts "INFO  parasitics read from $spef"
} elseif {[setting CLOCK_RC ""] eq ""} {
  fail "neither CLOCK_SPEF nor CLOCK_RC given, nothing measured"
  exit 1
} else {
  source $::env(CLOCK_RC)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "INFO  parasitics estimated from the global routes"
  } else {
    estimate_parasitics -placement
    puts "INFO  parasitics estimated from the placement"
  }
}

# The tree is built, so the SDC propagates every clock and counts port budgets
# from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints $mode.sdc]
foreach clock [all_clocks] {
  judge [get_property $clock is_propagated] "clock [get_name $clock] propagated"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The tree's delays at the fast corner are about half of those at the slow
# corner, so the limits that follow them are halved there.
set scale  [dict get {slow 1.0 fast 0.5} $corner]
set period 7.518

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A root is a clock_mux whose scan input comes from clk_scan<g>, and its
# functional input names the domain, as the scan stitch assigns groups.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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

set test_mode_net [[$block findBTerm test_mode] getNet]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  if {[source_port [pin_net $inst S]] ne "test_mode"} continue
  if {![regexp {^clk_scan(\d)$} [source_port [pin_net $inst A1]] -> group]} continue
  dict set roots [$inst getName] [list $group [source_port [pin_net $inst A0]]]
}
set groups {0 1 2 3}
foreach group $groups {
  set names [dict keys [dict filter $roots script {name root} {expr {[lindex $root 0] == $group}}]]
  judge [expr {[llength $names] > 0}] "group $group has clock roots [join $names {, }]"
}

# Root and lowest clock gate above a clock net, each empty where there is none
set branch_cache [dict create]
proc clock_branch {net} {
  global branch_cache roots
  set key [$net getName]
  if {[dict exists $branch_cache $key]} {
    return [dict get $branch_cache $key]
  }
  set result {{} {}}
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $roots [$inst getName]]} {
      set result [list [$inst getName] {}]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set result [list [lindex [clock_branch [pin_net $inst CLK]] 0] [$inst getName]]
    } elseif {[string match sg13g2_buf_* $master]} {
      set result [clock_branch [pin_net $inst A]]
    }
  }
  dict set branch_cache $key $result
  return $result
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Insertion is taken midway between the early and late arrival, which removes
# the SDC's 5% derates, and counts from the clock's own rising edge.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc insertion {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return {}
  }
  set clock [lindex $clocks 0]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3} {
    return {}
  }
  set edge [sta::time_sta_ui [$clock time rise]]
  return [list [expr {($late + $early) / 2 - $edge}] [get_name $clock]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins, macros apart, by group and domain as {time name kind}
set registers  [dict create]
set clock_pins [dict create]
set outside    {}
set unclocked  {}
set misclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set name [get_full_name $pin]
  lassign [clock_branch [$iterm getNet]] root gate
  if {$root eq ""} {
    lappend outside $name
    continue
  }
  lassign [dict get $roots $root] group domain
  set measured [insertion $pin]
  if {$measured eq ""} {
    lappend unclocked $name
    continue
  }
  lassign $measured time clock
  set expected [expr {$mode eq "func" ? $domain : "clk_scan$group"}]
  if {$clock ne $expected} {
    lappend misclocked "$name on $clock"
  }
  dict set clock_pins $name $time
  dict lappend registers [list $group $domain] \
    [list $time $name [expr {$gate eq "" ? "free" : "gated"}]]
}
set count [dict size $clock_pins]
judge [expr {$count > 0}] "$count register clock pins measured"
foreach {names text} [list \
    $outside    "registers under no clock root" \
    $unclocked  "registers without one clock arrival" \
    $misclocked "registers on another clock than their root gives"] {
  judge [expr {[llength $names] == 0}] "[llength $names] $text[expr {[llength $names] ? ", e.g. [lindex $names 0]" : ""}]"
}

proc summary {entries} {
  set sorted [lsort -real -index 0 $entries]
  set times  [lmap entry $sorted {lindex $entry 0}]
  return [list [llength $times] [lindex $times 0] [mean $times] [lindex $times end] \
    [lindex $sorted 0 1] [lindex $sorted end 1]]
}

# ----------------------------------------------------------------------------
# Insertion and skew per group and domain
# ----------------------------------------------------------------------------
# A tenth of the core period bounds the spread inside one group.
set skew_limit [setting CLOCK_SKEW_LIMIT [expr {0.10 * $period * $scale}]]
set group_means [dict create]
foreach key [lsort [dict keys $registers]] {
  lassign $key group domain
  set entries [dict get $registers $key]
  lassign [summary $entries] size low average high earliest latest
  dict set group_means $group $domain $average
  set label [expr {$mode eq "func" ? "group $group $domain" : "group $group $domain subtree on clk_scan$group"}]
  puts [format "INFO  %s: %d registers, insertion %.3f / %.3f / %.3f ns (min / mean / max)" \
    $label $size $low $average $high]
  judge [expr {$high - $low <= $skew_limit}] [format \
    "%s skew %.3f ns (limit %.3f), earliest %s, latest %s" \
    $label [expr {$high - $low}] $skew_limit $earliest $latest]

  set kinds [dict create]
  foreach entry $entries {
    dict lappend kinds [lindex $entry 2] $entry
  }
  if {[dict exists $kinds free] && [dict exists $kinds gated]} {
    lassign [summary [dict get $kinds free]] free_size free_low free_mean free_high
    lassign [summary [dict get $kinds gated]] gated_size gated_low gated_mean gated_high
    puts [format "INFO  %s: free %d at %.3f ns mean (skew %.3f), gated %d at %.3f ns mean (skew %.3f), %+.3f ns apart" \
      $label $free_size $free_mean [expr {$free_high - $free_low}] \
      $gated_size $gated_mean [expr {$gated_high - $gated_low}] [expr {$gated_mean - $free_mean}]]
  }
}

# ----------------------------------------------------------------------------
# Functional clocks against each other
# ----------------------------------------------------------------------------
# Paths between clk and clk_cfg are timed in one core cycle. Their mean
# insertions may differ by 2% of the period, the share by which port
# registers may stray from the mean.
if {$mode eq "func"} {
  set balance_limit [setting CLOCK_BALANCE_LIMIT [expr {0.02 * $period * $scale}]]
  dict for {group means} $group_means {
    if {![dict exists $means clk] || ![dict exists $means clk_cfg]} continue
    set core   [dict get $means clk]
    set config [dict get $means clk_cfg]
    judge [expr {abs($config - $core) <= $balance_limit}] [format \
      "group %d mean insertion clk %.3f ns, clk_cfg %.3f ns, %+.3f apart (limit %.3f)" \
      $group $core $config [expr {$config - $core}] $balance_limit]
  }

  set domain_times [dict create]
  dict for {key entries} $registers {
    dict lappend domain_times [lindex $key 1] {*}[lmap entry $entries {lindex $entry 0}]
  }
  if {[dict exists $domain_times clk] && [dict exists $domain_times clk_cfg]} {
    set core   [mean [dict get $domain_times clk]]
    set config [mean [dict get $domain_times clk_cfg]]
    judge [expr {abs($config - $core) <= $balance_limit}] [format \
      "all groups mean insertion clk %.3f ns, clk_cfg %.3f ns, %+.3f apart (limit %.3f)" \
      $core $config [expr {$config - $core}] $balance_limit]
  } else {
    fail "clk or clk_cfg reaches no register"
  }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
# Each macro's clock leads the registers that launch into its inputs, so that
# those inputs need few hold buffers. The window runs from 0.2 ns short of the
# 0.5 ns target, where a fifth of the 1.0 ns slow-corner hold need returns to
# delay cells, to 0.3 ns beyond it, which the input paths absorb in setup.
if {$mode eq "func"} {
  set lead_min    [setting CLOCK_SRAM_LEAD_MIN [expr {0.3 * $scale}]]
  set lead_max    [setting CLOCK_SRAM_LEAD_MAX [expr {0.8 * $scale}]]
  set sram_count  14
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  judge [expr {[llength $macros] == $sram_count}] "[llength $macros] SRAM macros (expected $sram_count)"

  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set arrivals {}
    set root ""
    foreach iterm [$macro getITerms] {
      if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set measured [insertion [sta_pin $iterm]]
      if {$measured ne ""} {
        lappend arrivals [lindex $measured 0]
      }
      set root [lindex [clock_branch [$iterm getNet]] 0]
    }
    set label [get_full_name [get_cells [$macro getName]]]
    if {[llength $arrivals] == 0 || $root eq ""} {
      fail "SRAM $label has no measured clock arrival under a clock root"
      continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    lassign [dict get $roots $root] group domain

    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input && name !~ *CLK"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $clock_pins $start_name]} {
        lappend launch [dict get $clock_pins $start_name]
      }
    }
    if {[llength $launch] == 0} {
      fail "SRAM $label has no launching register"
      continue
    }
    set lead [expr {[mean $launch] - $latest}]
    set tree "group $group $domain"
    if {[dict exists $group_means $group $domain]} {
      append tree [format " mean %.3f ns" [dict get $group_means $group $domain]]
    }
    judge [expr {$lead >= $lead_min && $lead <= $lead_max}] [format \
      "SRAM %s clock at %.3f ns leads its %d launching registers by %.3f ns (window %.2f to %.2f), %s" \
      $label $latest [llength $launch] $lead $lead_min $lead_max $tree]
  }
}

# ----------------------------------------------------------------------------
# Scan clocks at the groups
# ----------------------------------------------------------------------------
if {$mode ne "func"} {
  set edges [dict create]
  foreach group $groups {
    set clock [lindex [get_clocks clk_scan$group] 0]
    dict set edges $group [sta::time_sta_ui [$clock time rise]]
  }
  puts "INFO  scan clock rising edges [join [lmap group $groups {format {%.2f} [dict get $edges $group]}] {, }] ns"

  # Arrival at each group's registers, waveform offset included
  set windows [dict create]
  foreach group $groups {
    set times {}
    dict for {key entries} $registers {
      if {[lindex $key 0] == $group} {
        lappend times {*}[lmap entry $entries {lindex $entry 0}]
      }
    }
    if {[llength $times] == 0} {
      fail "group $group has no measured register"
      continue
    }
    set offset [dict get $edges $group]
    set low    [expr {[tcl::mathfunc::min {*}$times] + $offset}]
    set high   [expr {[tcl::mathfunc::max {*}$times] + $offset}]
    set middle [expr {[mean $times] + $offset}]
    dict set windows $group [list $low $middle $high]
    puts [format "INFO  group %d registers see clk_scan%d at %.3f / %.3f / %.3f ns (min / mean / max)" \
      $group $group $low $middle $high]
  }

  # The tester staggers shift edges by 2.5 ns. Half of that may go to skew
  # and to unequal insertion before two groups' edges come close.
  if {$mode eq "shift"} {
    set stagger_min [setting CLOCK_STAGGER_MIN 1.25]
    foreach group [lrange $groups 0 end-1] {
      set next [expr {$group + 1}]
      if {![dict exists $windows $group] || ![dict exists $windows $next]} continue
      lassign [dict get $windows $group] low middle high
      lassign [dict get $windows $next] next_low next_middle next_high
      judge [expr {$next_low - $high >= $stagger_min}] [format \
        "stagger group %d to %d %.3f ns from latest to earliest, %.3f ns mean to mean (limit %.2f)" \
        $group $next [expr {$next_low - $high}] [expr {$next_middle - $middle}] $stagger_min]
    }
  }

  # Scan clock ports to the registers. The tester may skew the scan clocks
  # by 0.2 ns at the pins in capture, and the subtrees' mean insertions on
  # their scan clocks are held to less.
  dict for {name root} $roots {
    set measured [insertion [get_pins "$name/A1"]]
    if {$measured ne ""} {
      puts [format "INFO  %s/A1 reached by %s %.3f ns after its edge" $name [lindex $measured 1] [lindex $measured 0]]
    }
  }
  set spread_limit [setting CLOCK_SCAN_SPREAD_LIMIT [expr {0.02 * $period * $scale}]]
  set subtree_means {}
  dict for {group domains} $group_means {
    dict for {domain average} $domains {
      lappend subtree_means $average
    }
  }
  if {[llength $subtree_means] != [dict size $roots]} {
    fail "scan clock insertion measured for [llength $subtree_means] subtrees, expected [dict size $roots]"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$subtree_means] - [tcl::mathfunc::min {*}$subtree_means]}]
    judge [expr {$spread <= $spread_limit}] [format \
      "scan clock insertion of the %d subtrees, port to registers, spreads %.3f ns (limit %.3f)" \
      [llength $subtree_means] $spread $spread_limit]
  }
}

# ----------------------------------------------------------------------------
# Hold-buffer share
# ----------------------------------------------------------------------------
# Hold repair names its buffers hold<n>. Fill, decap and tap cells take no
# part in the cell area.
set hold_limit [setting CLOCK_HOLD_SHARE_LIMIT 10.0]
set cell_area  0.0
set hold_area  0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {fill|decap|tap} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$share < $hold_limit}] [format \
  "hold buffers %d cells, %.0f of %.0f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
  $hold_count $hold_area $cell_area $share $hold_limit]

puts "clock_tree_check: $failures failures"
exit [expr {$failures > 0}]
