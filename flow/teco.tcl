# ============================================================================
# teco.tcl  Timing ECO: rounds of repair and routing on the repaired database
# ============================================================================
# The post-route repair stage (flow/eco.tcl) ends with a routed database
# whose own extraction can read worse than the estimates that its last pass
# repaired on. On run r20 its third pass repaired functional setup to
# +0.009 ns on the extraction of the second pass and placement estimates of
# the nets that it changed; the extraction of its routed result read
# -0.515 ns, and sign-off -0.425 ns. The cause was the routing of the
# changed nets in the die table's crowded decode logic: net33411, a buffer's
# single load 368 um away, was routed in 368 um with 22 vias before the pass
# resized its load, and in 1,017 um with 186 vias after it (0.090 pF became
# 0.186 pF). Five nets there doubled their capacitance.
#
# This stage takes that database as it is and runs rounds of the repair
# stage's own sessions without its clock and macro-pin sessions (the one
# clock edit here is the clk_cfg chain balance below): each round extracts
# the routed database, measures every mode at both corners, and stops when
# the extraction meets the timing targets with no electrical violator;
# otherwise it repairs (the main mode, the test modes where they miss, the
# main mode again) on that extraction, and routes what it changed. Where
# the extraction reads load pins over their slew limit, a session of its
# own buffers them first (flow/teco_slew.tcl). Up to run r30 a round was
# accepted with as many electrical violators as the source database had (on
# run r20 the stage's extraction read two SRAM data inputs at 0.61 ns
# against their 0.60 ns limit at the slow corner, where sign-off read no pin
# over); on run r28 that let a macro enable pin through at 0.657 ns against
# sign-off's 0.5952 ns, and the electrical check failed. Resized drivers keep
# the extraction of their routed nets, so a detour that a round finds is
# repaired on its extracted load. At most TECO_ROUNDS rounds run, and the
# best routed database (fewest electrical violators, then the largest worst
# slack over setup and hold of every mode and corner) becomes 6_1_fill.odb.
# A round whose routing stops is reported and set aside, and the best
# database before it stands. The repair rounds' sessions load the route
# guides into the global router first (flow/teco_routes.tcl).

source $::env(SCRIPTS_DIR)/util.tcl

set teco_script [file normalize [info script]]
set eco_script  [file join [file dirname $teco_script] eco.tcl]
# The repair rounds' sessions take the hook that loads the route guides
set ::env(PRE_GLOBAL_ROUTE_TCL) [file join [file dirname $teco_script] teco_routes.tcl]
set results     $::env(RESULTS_DIR)
set reports     $::env(REPORTS_DIR)
set modes       $::env(ECO_MODES)
set main        [lindex $modes 0]
set corners     $::env(CORNERS)
set figures     $reports/5_4_eco_figures.tsv
file mkdir $results $reports

proc eco_session {step args} {
  set ::env(ECO_STEP) $step
  foreach {name value} $args {
    set ::env($name) $value
  }
  puts "teco: session $step $args"
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_script >@ stdout 2>@ stderr
}

# Each corner is extracted in a session of its own. The repair stage's
# extraction writes both corners in one session, and there its fast SPEF
# came out about 10% under the hand-off view's in every net's capacitance
# (run r20's repaired database: net42888 0.3131 pF against 0.3481 pF,
# which is the typical 0.3956 pF x 0.88), since the second extraction of
# the session does not start from the nominal values; one corner a session,
# the same script gives the view's 0.3481 pF.
proc extract {odb stem} {
  set ::env(ECO_EXTRACT_ODB)  $odb
  set ::env(ECO_EXTRACT_STEM) $::results/$stem
  try {
    foreach corner $::corners {
      set ::env(CORNERS) $corner
      exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join [file dirname $::eco_script] eco_extract.tcl] >@ stdout 2>@ stderr
    }
  } finally {
    set ::env(CORNERS) $::corners
  }
  foreach suffix [concat nets.tsv [lmap corner $::corners {format %s.spef $corner}]] {
    if {![file exists $::results/${stem}_$suffix]} {
      error "teco: extraction wrote no $::results/${stem}_$suffix"
    }
  }
}

# Figures of one measured stage: mode corner -> {wns tns hold slew cap fanout}
proc stage_figures {stage} {
  if {![file exists $::figures]} {
    error "teco: no $::figures"
  }
  set found [dict create]
  set channel [open $::figures]
  while {[gets $channel line] >= 0} {
    set row [split $line \t]
    if {[lindex $row 0] ne "timing" || [lindex $row 1] ne $stage} continue
    dict set found [lindex $row 2] [lindex $row 3] [lrange $row 4 end]
  }
  close $channel
  foreach mode $::modes {
    foreach corner $::corners {
      if {![dict exists $found $mode $corner]} {
        error "teco: no figures of stage $stage for mode $mode at the $corner corner"
      }
      foreach value [dict get $found $mode $corner] {
        if {![string is double -strict $value]} {
          error "teco: stage $stage, mode $mode, $corner: unparsed figure '$value'"
        }
      }
    }
  }
  return $found
}

# Electrical violators, and the worst slack over setup and hold less their
# targets
proc stage_score {found} {
  set electrical 0
  set worst 1e9
  dict for {mode by_corner} $found {
    dict for {corner row} $by_corner {
      lassign $row wns tns hold slew cap fanout
      incr electrical [expr {$slew + $cap + $fanout}]
      set worst [expr {min($worst, $wns - $::env(TECO_SETUP_TARGET),
                           $hold - $::env(TECO_HOLD_TARGET))}]
    }
  }
  return [list $electrical $worst]
}

proc better {score than} {
  if {$than eq ""} {
    return 1
  }
  lassign $score electrical worst
  lassign $than best_electrical best_worst
  return [expr {$electrical < $best_electrical
                || ($electrical == $best_electrical && $worst > $best_worst)}]
}

# ----------------------------------------------------------------------------
# clk_cfg against clk at both corners
# ----------------------------------------------------------------------------
# The clock-tree check (scripts/clock_tree_check.tcl) holds the mean clock
# insertion of each group's clk_cfg registers, and of all of them, within
# 2% of the period of the mean of the group's clk registers, and of all of
# them, at the slow corner, and within half that at the fast one. The delay
# chain ahead of each clk_cfg mux shrinks more from slow to fast than the
# tree's wires do: on run r20 group 3 read +0.039 ns at slow (limit 0.150)
# and -0.083 ns at fast (limit 0.075), and all groups +0.110 and -0.020 ns.
# Before the first round the check runs at each corner on the round's
# extraction, one corner loaded, and each chain's trial edits are timed at
# each corner (flow/teco_cfg.tcl): its last stage swapped to another cell,
# one more buffer, one less. The edit that leaves the largest worst margin
# over the four balances is made where it improves on the chain as it is;
# run r25 took one more sg13g2_buf_1 by the group's balances alone, which
# met them (+0.147 ns slow, -0.038 ns fast) and took all groups at slow to
# +0.214 ns. The repair rounds then time the edit.
proc corner_libraries {corner} {
  return [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
}

# Balances of the check: group (or 'all') -> {apart limit}, and the number
# of clk_cfg registers of each group under 'count'
proc check_balance {corner spef} {
  set check [file join [file dirname $::teco_script] .. scripts clock_tree_check.tcl]
  set env [list CLOCK_ODB=$::results/6_1_fill.odb CLOCK_CORNER=$corner CLOCK_MODE=func \
    CLOCK_LIBERTY=[corner_libraries $corner] CLOCK_SPEF=$spef]
  catch {exec env {*}$env $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 $check} output
  set log $::reports/5_6_teco_clock_check_$corner.log
  set channel [open $log w]
  puts $channel $output
  close $channel
  set found [dict create count [dict create]]
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL)  group ([0-9]+) mean insertion clk [-0-9.]+ ns, clk_cfg [-0-9.]+ ns, ([-+0-9.]+) apart \(limit ([0-9.]+)\)} \
           $line -> verdict group apart limit]} {
      dict set found $group [list $apart $limit]
    } elseif {[regexp {^(PASS|FAIL)  all groups mean insertion clk [-0-9.]+ ns, clk_cfg [-0-9.]+ ns, ([-+0-9.]+) apart \(limit ([0-9.]+)\)} \
           $line -> verdict apart limit]} {
      dict set found all [list $apart $limit]
    } elseif {[regexp {^INFO  group ([0-9]+) clk_cfg: ([0-9]+) registers,} $line -> group count]} {
      dict set found count $group $count
    }
  }
  if {![dict exists $found all] || [dict size [dict get $found count]] == 0 || [dict size $found] < 3} {
    error "teco: the clock-tree check at $corner gave no clk_cfg balance, see $log"
  }
  return $found
}

# Trial edits of each chain: group -> {mux {edit delta ...}}
proc chain_trials {corner spef} {
  set out $::results/5_6_teco_cfg_trials_$corner.tsv
  file delete $out
  exec env TECO_CFG_CORNER=$corner TECO_CFG_ODB=$::results/6_1_fill.odb TECO_CFG_SPEF=$spef \
    TECO_CFG_OUT=$out TECO_CFG_CELLS=$::env(TECO_CFG_CELLS) \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 \
    [file join [file dirname $::teco_script] teco_cfg.tcl] >@ stdout 2>@ stderr
  set found [dict create]
  foreach row [read_table $out] {
    lassign $row group mux edit delta
    dict set found $group mux $mux
    dict set found $group edits $edit $delta
  }
  return $found
}

proc read_table {file} {
  if {![file exists $file]} {
    error "teco: no $file"
  }
  set rows {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

proc balance_margin {balance group shift} {
  # The worst margin of the group's and the block's balances at both
  # corners, with the group's clk_cfg registers moved by shift (corner ->
  # ns); the block's mean moves by the group's share of its registers.
  set worst 1e9
  set text {}
  foreach corner {slow fast} {
    set found [dict get $balance $corner]
    set counts [dict get $found count]
    set share [expr {double([dict get $counts $group]) / [tcl::mathop::+ {*}[dict values $counts]]}]
    set delta [dict get $shift $corner]
    foreach {key moved} [list $group $delta all [expr {$delta * $share}]] {
      lassign [dict get $found $key] apart limit
      set apart [expr {$apart + $moved}]
      set worst [expr {min($worst, $limit - abs($apart))}]
      lappend text [format "%s %s %+.3f (limit %.3f)" $key $corner $apart $limit]
    }
  }
  return [list $worst [join $text ", "]]
}

proc cfg_edits {stem} {
  foreach corner {slow fast} {
    set spef $::results/${stem}_$corner.spef
    dict set balance $corner [check_balance $corner $spef]
    dict set trials $corner [chain_trials $corner $spef]
  }
  set edits {}
  set as_is 1e9
  dict for {group chain} [dict get $trials slow] {
    foreach corner {slow fast} {
      if {![dict exists $balance $corner $group] || ![dict exists $trials $corner $group]} {
        error "teco: group $group lacks a balance or a chain trial at the $corner corner"
      }
    }
    set mux [dict get $chain mux]
    lassign [balance_margin $balance $group {slow 0.0 fast 0.0}] margin text
    set as_is [expr {min($as_is, $margin)}]
    puts [format "teco: group %s as it is: %s; margin %+.3f" $group $text $margin]
    set best ""
    set best_margin $margin
    dict for {edit slow_delta} [dict get $chain edits] {
      set fast_delta [dict get $trials fast $group edits $edit]
      lassign [balance_margin $balance $group [list slow $slow_delta fast $fast_delta]] trial text
      puts [format "teco: group %s with %s (%+.3f ns slow, %+.3f ns fast): %s; margin %+.3f" \
        $group $edit $slow_delta $fast_delta $text $trial]
      if {$trial > $best_margin + 0.001} {
        set best $edit
        set best_margin $trial
      }
    }
    if {$best ne ""} {
      lappend edits $mux $best
      puts [format "teco: group %s takes %s at %s, margin %+.3f" $group $best $mux $best_margin]
    } else {
      puts "teco: group $group keeps its chain, no trial edit improves its margin"
    }
  }
  return [list $edits $as_is]
}

# ----------------------------------------------------------------------------
# Scan clock subtrees at both corners
# ----------------------------------------------------------------------------
# The clock-tree check holds the mean insertions of the five scan subtrees
# (each group's clk registers on its scan clock, and group 3's clk_cfg
# registers), port to registers, within 2% of the period at the slow corner
# and half that at the fast one. The clock tree's chain step trims each
# subtree's scan chain at the slow corner alone, and the chain's buffers
# shrink more from slow to fast than the trees do: run r28's final
# database read 0.080 ns at slow (limit 0.150) and 0.135 ns at fast (limit
# 0.075), group 1 earliest at both. Each scan chain's trial edits are timed
# at each corner (flow/teco_cfg.tcl with TECO_CFG_KIND scan), and the
# combination of at most one edit a chain that leaves the largest worst
# margin of the two spreads is made where it improves on the chains as
# they are. The routed edits can move a subtree by more than its trial
# (run r29: group 3's removal -0.123 ns at slow against -0.087 ns), so
# where round 0 missed the margin, every later round times the trials
# again on its own extraction and edits again while the margin is missed
# (run r30: 0.155 ns at slow after round 1, 0.127 ns after round 2).

# Mean insertion of each scan subtree: mux -> ns, and the spread's limit
proc check_scan {corner spef} {
  set check [file join [file dirname $::teco_script] .. scripts clock_tree_check.tcl]
  set env [list CLOCK_ODB=$::results/6_1_fill.odb CLOCK_CORNER=$corner CLOCK_MODE=shift \
    CLOCK_LIBERTY=[corner_libraries $corner] CLOCK_SPEF=$spef]
  catch {exec env {*}$env $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 $check} output
  set log $::reports/5_6_teco_clock_check_shift_$corner.log
  set channel [open $log w]
  puts $channel $output
  close $channel
  set means [dict create]
  set limit ""
  set count ""
  foreach line [split $output \n] {
    if {[regexp {^INFO  group ([0-9]+) (clk|clk_cfg) subtree on clk_scan[0-9]+: [0-9]+ registers, insertion [-0-9.]+ / ([-0-9.]+) / [-0-9.]+ ns} \
           $line -> group domain mean]} {
      set mux [expr {$domain eq "clk" ? "u_clock_mux_g$group.u_mux" : "u_clock_mux_cfg_g$group.u_mux"}]
      dict set means $mux $mean
    } elseif {[regexp {^(PASS|FAIL)  scan clock insertion of the ([0-9]+) subtrees, port to registers, spreads ([0-9.]+) ns \(limit ([0-9.]+)\)} \
           $line -> verdict count spread limit]} {
    }
  }
  if {$limit eq "" || [dict size $means] != $count} {
    error "teco: the clock-tree check at $corner gave no scan subtree spread, see $log"
  }
  return [list $means $limit]
}

proc scan_trials {corner spef} {
  set out $::results/5_6_teco_scan_trials_$corner.tsv
  file delete $out
  exec env TECO_CFG_KIND=scan TECO_CFG_CORNER=$corner TECO_CFG_ODB=$::results/6_1_fill.odb \
    TECO_CFG_SPEF=$spef TECO_CFG_OUT=$out TECO_CFG_CELLS=$::env(TECO_CFG_CELLS) \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 \
    [file join [file dirname $::teco_script] teco_cfg.tcl] >@ stdout 2>@ stderr
  set found [dict create]
  foreach row [read_table $out] {
    lassign $row mux name edit delta
    dict set found $mux $edit $delta
  }
  return $found
}

# The worst margin of the two spreads with the subtrees moved by the
# choice (mux -> {slow fast})
proc scan_margin {checks choice} {
  set worst 1e9
  set text {}
  foreach corner {slow fast} {
    lassign [dict get $checks $corner] means limit
    set moved {}
    dict for {mux mean} $means {
      set delta 0.0
      if {[dict exists $choice $mux]} {
        set delta [dict get $choice $mux $corner]
      }
      lappend moved [expr {$mean + $delta}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$moved] - [tcl::mathfunc::min {*}$moved]}]
    set worst [expr {min($worst, $limit - $spread)}]
    lappend text [format "%s %.3f (limit %.3f)" $corner $spread $limit]
  }
  return [list $worst [join $text ", "]]
}

# Every combination of at most one trial edit a chain
proc scan_search {checks options muxes choice} {
  if {![llength $muxes]} {
    return [list [lindex [scan_margin $checks $choice] 0] $choice]
  }
  set mux [lindex $muxes 0]
  set rest [lrange $muxes 1 end]
  set best [scan_search $checks $options $rest $choice]
  foreach {edit deltas} [dict get $options $mux] {
    set trial [scan_search $checks $options $rest [dict merge $choice [dict create $mux [dict create edit $edit {*}$deltas]]]]
    if {[lindex $trial 0] > [lindex $best 0]} {
      set best $trial
    }
  }
  return $best
}

proc scan_edits {stem} {
  foreach corner {slow fast} {
    set spef $::results/${stem}_$corner.spef
    dict set checks $corner [check_scan $corner $spef]
    dict set trials $corner [scan_trials $corner $spef]
  }
  set muxes [lsort [dict keys [lindex [dict get $checks slow] 0]]]
  set options [dict create]
  foreach mux $muxes {
    foreach corner {slow fast} {
      if {![dict exists [lindex [dict get $checks $corner] 0] $mux] || ![dict exists $trials $corner $mux]} {
        error "teco: scan subtree $mux lacks a mean insertion or a chain trial at the $corner corner"
      }
    }
    set list {}
    dict for {edit slow_delta} [dict get $trials slow $mux] {
      if {![dict exists $trials fast $mux $edit]} {
        error "teco: scan trial $edit of $mux was timed at slow only"
      }
      set fast_delta [dict get $trials fast $mux $edit]
      puts [format "teco: scan %s with %s: %+.3f ns slow, %+.3f ns fast" $mux $edit $slow_delta $fast_delta]
      lappend list $edit [list slow $slow_delta fast $fast_delta]
    }
    dict set options $mux $list
  }
  lassign [scan_margin $checks {}] as_is text
  puts [format "teco: scan subtrees as they are: %s; margin %+.3f" $text $as_is]
  lassign [scan_search $checks $options $muxes {}] margin choice
  set edits {}
  if {$margin > $as_is + 0.001} {
    dict for {mux picked} $choice {
      lappend edits $mux scan:[dict get $picked edit]
    }
    lassign [scan_margin $checks $choice] margin text
    puts [format "teco: scan chains take %s: %s; margin %+.3f" $edits $text $margin]
  } else {
    puts "teco: scan chains kept, no combination of trial edits improves their margin"
  }
  return [list $edits $as_is]
}

# ============================================================================
# Rounds
# ============================================================================
foreach name {TECO_SOURCE_ODB TECO_SOURCE_SDC TECO_SOURCE_GUARD} {
  if {![file exists $::env($name)]} {
    error "teco: no $::env($name) ($name)"
  }
}
foreach mode $modes {
  if {![file exists [file dirname $::env(TREE_SDC_FILE)]/$mode.sdc]} {
    error "teco: no constraints for mode $mode"
  }
}
file copy -force $::env(TECO_SOURCE_ODB) $results/6_1_fill.odb
file copy -force $::env(TECO_SOURCE_SDC) $results/6_1_fill.sdc
# The guard of the repair stage's last main round: the first main round here
# then does not buffer the ports again.
file copy -force $::env(TECO_SOURCE_GUARD) $results/5_4_eco_guard.tsv
file delete $figures

set rounds $modes
if {[llength $modes] > 1} {
  lappend rounds $main
}
set best ""
set best_round -1
set best_ok 0
set clock_rounds 0
set clock_missed 0
set scores {}
set last $::env(TECO_ROUNDS)
for {set round 0} {$round <= $last} {incr round} {
  set stem 5_6_teco_$round
  extract $results/6_1_fill.odb $stem
  eco_session measure ECO_REFERENCE $stem ECO_STAGE teco$round
  set score [stage_score [stage_figures teco$round]]
  lappend scores $round $score
  file copy -force $results/6_1_fill.odb $results/$stem.odb
  puts "teco: round $round, [lindex $score 0] electrical violators,\
    worst slack against the targets [format %.3f [lindex $score 1]] ns"
  if {$round == 0} {
    set source_electrical [lindex $score 0]
  }
  # The clock chains' balances on this round's extraction: round 0's
  # always, and a later round's where round 0 missed their margin. A round
  # whose balances miss TECO_CLOCK_MARGIN goes on to a round with the
  # chains' edits, however its timing reads, and stands behind every round
  # that meets that margin.
  set clock_edits {}
  set cfg_list {}
  set clock_needed 0
  if {$::env(TECO_CFG_BALANCE) && ($round == 0 || $clock_rounds)} {
    lassign [cfg_edits $stem] cfg_list cfg_margin
    lassign [scan_edits $stem] scan_list scan_margin
    set clock_edits [concat $cfg_list $scan_list]
    set clock_needed [expr {min($cfg_margin, $scan_margin) < $::env(TECO_CLOCK_MARGIN)}]
    puts [format "teco: round %d clock chain margins: clk_cfg %+.3f ns, scan %+.3f ns (wanted %.3f)" \
      $round $cfg_margin $scan_margin $::env(TECO_CLOCK_MARGIN)]
    if {$round == 0 && $clock_needed} {
      set clock_rounds 1
    }
    if {$clock_needed && ![llength $clock_edits]} {
      puts "teco: the clock chains miss their margin and no trial edit improves them"
      set clock_needed 0
      set clock_missed 1
    }
  }
  set ok [expr {!$clock_needed}]
  if {($ok && !$best_ok) || ($ok == $best_ok && [better $score $best])} {
    set best $score
    set best_round $round
    set best_ok $ok
  }
  if {$clock_needed} {
    puts "teco: round $round misses the clock chains' margin; round [expr {$round + 1}] makes their edits"
  }
  if {[lindex $score 0] == 0 && [lindex $score 1] >= 0 && !$clock_needed} {
    puts "teco: round $round meets the timing targets with no electrical violator\
      (the source database had $source_electrical)"
    break
  }
  if {$round == $last} break

  set next [expr {$round + 1}]
  set table 5_6_teco_cells_$next.tsv
  eco_session reopen ECO_CELLS $table ECO_OUTPUT $results/5_6_teco_${next}_0.odb
  set input $results/5_6_teco_${next}_0.odb
  # The clk_cfg edits of round 0 go ahead where its timing missed; the
  # scan edits, and any later round's, only where the chains miss their
  # margin.
  set edits [expr {$clock_needed ? $clock_edits : ($round == 0 ? $cfg_list : {})}]
  if {[llength $edits]} {
    set ::env(TECO_CFG_INPUT)  $input
    set ::env(TECO_CFG_OUTPUT) $results/5_6_teco_${next}_cfg.odb
    set ::env(TECO_CFG_EDITS)  $edits
    set ::env(ECO_CELLS)       $table
    puts "teco: session cfg_edit $edits"
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join [file dirname $teco_script] teco_cfg_edit.tcl] >@ stdout 2>@ stderr
    set input $results/5_6_teco_${next}_cfg.odb
  }
  # Load pins over their slew limit on this round's extraction
  set slew_count 0
  dict for {mode by_corner} [stage_figures teco$round] {
    dict for {corner row} $by_corner {
      incr slew_count [lindex $row 3]
    }
  }
  if {$slew_count > 0} {
    set ::env(TECO_SLEW_INPUT)  $input
    set ::env(TECO_SLEW_OUTPUT) $results/5_6_teco_${next}_slew.odb
    set ::env(TECO_SLEW_REPORT) $reports/5_6_teco_slew_$next.tsv
    set ::env(ECO_CELLS)        $table
    set ::env(ECO_REFERENCE)    $stem
    puts "teco: session slew ($slew_count slew violators over the modes and corners of round $round)"
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join [file dirname $teco_script] teco_slew.tcl] >@ stdout 2>@ stderr
    set input $results/5_6_teco_${next}_slew.odb
  }
  set index 0
  foreach mode $rounds {
    set output $results/5_6_teco_${next}_[incr index].odb
    eco_session repair ECO_MODE $mode ECO_ROUND $index ECO_REFERENCE $stem \
      ECO_CELLS $table ECO_INPUT $input ECO_OUTPUT $output ECO_GUARD $::env(ECO_GUARD_LATER)
    set input $output
  }
  if {[catch {eco_session route ECO_INPUT $input \
                ECO_REFERENCE $stem ECO_CELLS $table} message]} {
    puts "teco: the routing of round $next stopped ($message); its result is set aside"
    break
  }
}

if {$best_round < 0} {
  error "teco: no round was measured"
}
file copy -force $results/5_6_teco_$best_round.odb $results/6_1_fill.odb
file copy -force $::env(TECO_SOURCE_SDC) $results/6_1_fill.sdc
# Nets that the extraction leaves open are routed again, as in the repair
# stage.
eco_session opens_run

puts ""
puts [format "%-6s %-8s %-5s %9s %11s %9s %6s %6s %7s" \
  round mode corner "WNS (ns)" "TNS (ns)" "hold (ns)" slew cap fanout]
foreach {round score} $scores {
  set found [stage_figures teco$round]
  foreach mode $modes {
    foreach corner $corners {
      puts [format "%-6s %-8s %-5s %9.3f %11.3f %9.3f %6d %6d %7d" \
        $round $mode $corner {*}[dict get $found $mode $corner]]
    }
  }
}
if {!$best_ok || $clock_missed} {
  puts "teco: no round met the clock chains' margin of $::env(TECO_CLOCK_MARGIN) ns; the clock-tree check judges the result"
}
puts ""
puts "teco: round $best_round is the result, [lindex $best 0] electrical violators,\
  worst slack against the targets [format %.3f [lindex $best 1]] ns"
set channel [open $reports/5_6_teco_result.txt w]
puts $channel "# Generated by flow/teco.tcl"
puts $channel "round\t$best_round"
puts $channel "electrical\t[lindex $best 0]"
puts $channel "worst_slack_against_targets\t[format %.3f [lindex $best 1]]"
close $channel
exit
