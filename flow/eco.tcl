# ============================================================================
# eco.tcl  Post-route repair of slew, timing and antennas
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] cts_clock_groups.tcl]

set eco_script [file normalize [info script]]
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
set modes      $::env(ECO_MODES)
set main       [lindex $modes 0]
set corners    $::env(CORNERS)
set figures    $reports/5_4_eco_figures.tsv
set step       [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "run"}]
# The extraction and the cell table against which a pass judges what it
# changed: the routed design as received for the first pass, and the
# extraction of the pass before for each later one.
set reference  [expr {[info exists ::env(ECO_REFERENCE)] ? $::env(ECO_REFERENCE) : "5_4_eco_before"}]
set cells      $results/[expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "5_4_eco_cells.tsv"}]
file mkdir $results $reports

# ============================================================================
# Procedures
# ============================================================================
# The resizer keeps its list of drivers across sta::clear_sta, which the mode
# loader calls, and repair_design then reads freed timing vertices (signal 11
# in the second mode of one session). Each repair round therefore runs in a
# session of its own, and this top session only starts them.
proc session {step args} {
  set ::env(ECO_STEP) $step
  foreach {name value} $args {
    set ::env($name) $value
  }
  puts "eco: session $step $args"
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_script >@ stdout 2>@ stderr
}

proc extract {odb stem} {
  set ::env(ECO_EXTRACT_ODB)  $odb
  set ::env(ECO_EXTRACT_STEM) $::results/$stem
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname $::eco_script] eco_extract.tcl] >@ stdout 2>@ stderr
  foreach suffix [concat nets.tsv [lmap corner $::corners {format %s.spef $corner}]] {
    if {![file exists $::results/${stem}_$suffix]} {
      error "eco: extraction wrote no $::results/${stem}_$suffix"
    }
  }
}

proc read_table {file} {
  if {![file exists $file]} {
    error "eco: no $file"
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

proc record {args} {
  set channel [open $::figures a]
  puts $channel [join $args \t]
  close $channel
}

# The flow's routing hook (layers, capacity reserve, padding of clock cells)
# holds for every legalization and global route of the repair.
proc open_design {odb} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $odb
  set ::block [ord::get_db_block]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Cells as received, without fill
proc read_cells {} {
  set cells [dict create]
  foreach row [read_table $::cells] {
    dict set cells [lindex $row 0] [lrange $row 1 end]
  }
  return $cells
}

# Cells added, or moved or resized since the design was received
proc changed_cells {kinds} {
  set before [read_cells]
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {"new" in $kinds} {
        lappend changed $inst
      }
      continue
    }
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {("moved" in $kinds && ($x != $new_x || $y != $new_y))
        || ("resized" in $kinds && $master ne [[$inst getMaster] getName])} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets whose pins differ from those of the extracted database, and the nets
# of the given cells. With keep_clock, a clock net keeps its extraction when
# only its cells moved or changed size: in the capture round on run r12 the
# placement estimates of such nets read hold at -0.793 ns where the
# extraction read -0.292 ns, and the round added 397 hold buffers on them.
proc stale_nets {stem {insts {}} {keep_clock 0}} {
  set extracted [dict create]
  foreach row [read_table $::results/${stem}_nets.tsv] {
    dict set extracted [lindex $row 0] [lrange $row 1 end]
  }
  set stale [dict create]
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $extracted $name] || [dict get $extracted $name] ne [net_pins $net]} {
      dict set stale $name $net
    }
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {$keep_clock && [$net getSigType] eq "CLOCK"} continue
      dict set stale [$net getName] $net
    }
  }
  return [dict values $stale]
}

# Only new and resized cells move. The others are locked for the legalizer
# and placed again after it.
proc legalize {} {
  set before [read_cells]
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_legal
}

# The padding beside clock buffers is a routing aid of the first
# legalization. On the routed database of run r11 three locked clock cells
# failed its check (DPL-0011) after the first round, and four after the
# antenna diodes, so the checks of the repair judge legality alone: sites,
# rows and overlaps. The padding holds again for later legalizations.
proc check_legal {} {
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters {sg13g2_buf_16 sg13g2_slgcp_1} -left 0 -right 0
  check_placement -verbose
  source [file join [file dirname $::eco_script] cell_padding.tcl]
}

# The flow's mode loader estimates every net from the placement, and the
# SPEF then replaces that for the nets as extracted. Nets that repair has
# split or created since, and those of the given cells, are estimated again
# from the placement. The loader leaves scan_en free in func for the flow's
# shift repair, and here it is held low again as the constraints say, since
# shift has a round of its own.
proc load {mode stem {insts {}}} {
  load_mode $mode placement
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  foreach corner $::corners {
    read_spef -corner $corner $::results/${stem}_$corner.spef
  }
  set count 0
  foreach net [stale_nets $stem $insts 1] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL"} {
      est::estimate_parasitic_net $sta_net
      incr count
    }
  }
  puts "eco: mode $mode loaded, $count nets estimated beside the extracted ones"
}

# Slew, capacitance or fanout violators, hold below its margin, or in the
# main mode setup below its margin
proc needs_repair {mode file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $file
  set electrical [tcl::mathop::+ {*}[dict values [count_violators $file]]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
  set hold_margin  [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
  puts "eco: mode $mode has $electrical electrical violators"
  return [expr {$electrical > 0 || $hold < $hold_margin || ($mode eq $::main && $setup < $setup_margin)}]
}

proc count_violators {file} {
  if {![file exists $file]} {
    error "eco: no report $file"
  }
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set check ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set check $found
    } elseif {$check ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $check
    }
  }
  close $channel
  return $counts
}

proc figures {stage mode} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
      error "eco: no corner $corner loaded"
    }
    set file $::reports/5_4_eco_${stage}_${mode}_${corner}_electrical.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      -scenes $corner -no_line_splits > $file
    set counts [count_violators $file]
    set row [list \
      [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
      [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    record timing $stage $mode $corner {*}$row
    puts [format "eco: %-6s %-8s %-5s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns\
      slew %d  cap %d  fanout %d" $stage $mode $corner {*}$row]
  }
}

proc drc_count {file} {
  if {![file exists $file]} {
    error "eco: no router report $file"
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc hold_area {} {
  set hold  0.0
  set total 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  return [format "%.0f um2 of %.0f um2 (%.2f%%)" $hold $total [expr {100.0 * $hold / $total}]]
}

# Functional setup guard. A hold buffer of the shift or capture round sits
# on functional paths too, and repair_timing weighs only the loaded mode's
# setup. The main round therefore writes the nets whose driver has less
# functional setup slack than the guard, and the other rounds hold those
# nets (dont_touch) while they repair hold; their hold misses stay for the
# record.
proc write_guard {file guard} {
  set channel [open $file w]
  puts $channel "# Generated by flow/eco.tcl: nets whose driver has less than $guard ns\
    of setup slack in mode $::main"
  set count 0
  set drivers {}
  foreach pin [get_pins -quiet -filter "direction == output" */*] {
    lappend drivers $pin [get_nets -quiet -of_objects $pin]
  }
  foreach port [get_ports -quiet -filter "direction == input"] {
    lappend drivers $port [get_nets -quiet [get_full_name $port]]
  }
  foreach {pin net} $drivers {
    if {[llength $net] != 1} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $guard} continue
    puts $channel "[[sta::sta_to_db_net $net] getName]\t$slack"
    incr count
  }
  close $channel
  puts "eco: $count nets have less than $guard ns of setup slack in mode $::main"
}

proc hold_guard {file value} {
  set count 0
  foreach row [read_table $file] {
    set net [$::block findNet [lindex $row 0]]
    if {$net eq "NULL"} continue
    $net setDoNotTouch $value
    incr count
  }
  return $count
}

# Functional setup slack of each guarded net's driver, as the main round
# wrote it. An endpoint's own functional setup slack is at least that of
# the driver of its data net, and at least the guard where that net is not
# listed.
proc guard_slacks {file} {
  set slacks [dict create]
  foreach row [read_table $file] {
    dict set slacks [lindex $row 0] [lindex $row 1]
  }
  return $slacks
}

proc pin_slack {pin path_delay scene} {
  set ends [find_timing_paths -path_delay $path_delay -to $pin -scenes $scene]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc worst_pin_slack {pin path_delay} {
  set slacks {}
  foreach corner $::corners {
    set slack [pin_slack $pin $path_delay $corner]
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Hold endpoints that repair_timing leaves under the margin. The resizer
# mends a hold miss at the driver of the failing net and gives up
# (RSZ-0064) where it finds no room there: on run r18 the capture round of
# every pass ended at -0.015 to -0.028 ns at u_sequencer.s4_sv[1]'s data
# pin (capture hold, 0.25 ns of inter-clock hold uncertainty), whose own
# functional setup slack sign-off read as 5.4 ns, and sign-off read
# -0.017 ns there. Each endpoint still under the margin gets a delay cell
# of its own at its data pin, the smallest of ECO_MEND_CELLS that brings
# it to the margin. A cell is kept only while the delay that it adds at
# the slow corner, measured as the loss of the endpoint's slow setup slack
# in the loaded mode, stays below the endpoint's functional setup slack
# less the setup margin: in the main mode that slack is read directly, in
# the others it is the guard's lower bound (guard_slacks).
proc mend_hold {mode margin setup_margin cells guard slacks} {
  # Path ends do not outlive an edit, so the endpoints are named first. A
  # delay cell takes a load off its net, whose other loads then read faster
  # on the estimate, so the search runs again twice.
  set mended 0
  for {set search 0} {$search < 3} {incr search} {
    set names {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set name [get_full_name [get_property $end endpoint]]
      if {$name ni $names} {
        lappend names $name
      }
    }
    set before_count $mended
    set left [mend_endpoints $mode $names $margin $setup_margin $cells $guard $slacks mended]
    puts "eco: hold mend in mode $mode, search [expr {$search + 1}], [llength $names] endpoints\
      under $margin ns, [expr {$mended - $before_count}] delay cells, [llength $left] left:\
      [lrange $left 0 9]"
    if {$mended == $before_count} break
  }
}

proc mend_endpoints {mode names margin setup_margin cells guard slacks count_var} {
  upvar 1 $count_var mended
  set db [ord::get_db]
  set left {}
  foreach name $names {
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      if {[llength [get_ports -quiet $name]] == 1} {
        lappend left "$name (port)"
        continue
      }
      error "eco: hold endpoint $name not found in the timing network"
    }
    set hold [worst_pin_slack $pin min]
    if {$hold eq "" || $hold >= $margin} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      lappend left [format "%s %.3f (not a register input)" $name $hold]
      continue
    }
    set net [$iterm getNet]
    if {$mode eq $::main} {
      set bound [get_property $pin slack_max]
    } elseif {[dict exists $slacks [$net getName]]} {
      set bound [dict get $slacks [$net getName]]
    } else {
      set bound $guard
    }
    set budget [expr {$bound - $setup_margin}]
    set before [pin_slack $pin max slow]
    if {$before eq "" || ![string is double -strict $bound] || $budget <= 0} {
      lappend left [format "%s %.3f (functional setup slack %s)" $name $hold $bound]
      continue
    }
    lassign [pin_xy $iterm] x y
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name hold_mend -net_name hold_mend_net
    $net setDoNotTouch $touch
    set cell [net_driver [$iterm getNet]]
    if {$cell eq "NULL" || [$cell getInst] eq $inst} {
      error "eco: no delay cell found at $name after insert_buffer"
    }
    set cell [$cell getInst]
    set kept ""
    set kept_hold $hold
    foreach master $cells {
      if {[[$cell getMaster] getName] ne $master} {
        $cell swapMaster [$db findMaster $master]
      }
      set added [expr {$before - [pin_slack $pin max slow]}]
      set now   [worst_pin_slack $pin min]
      if {$added > $budget} break
      set kept $master
      set kept_hold $now
      if {$now >= $margin} break
    }
    if {$kept eq ""} {
      # Even the smallest cell costs more setup than the endpoint has
      set out_net [$iterm getNet]
      odb::dbInst_destroy $cell
      $iterm connect $net
      odb::dbNet_destroy $out_net
      lappend left [format "%s %.3f (%s costs more than %.3f ns of setup)" \
        $name $hold [lindex $cells 0] $budget]
      continue
    }
    if {[[$cell getMaster] getName] ne $kept} {
      $cell swapMaster [$db findMaster $kept]
    }
    incr mended
    puts [format "eco: hold mend %s %.3f -> %.3f ns with %s %s (setup budget %.3f ns)" \
      $name $hold $kept_hold $kept [$cell getName] $budget]
    if {$kept_hold < $margin} {
      lappend left [format "%s %.3f (setup budget %.3f ns)" $name $kept_hold $budget]
    }
  }
  return $left
}

# Driver pins near their capacitance limit on the extraction. repair_design
# judges a net by its own estimate from the placement: on run r18 the
# wrapper register rdata[51] of pattern-cache macro 1 drove 287 fF of
# extracted wire (sg13g2_sdfrbpq_1, limit 300 fF), which the stage read at
# 299 fF and sign-off at 302.1 fF, and the 20% margin of repair_design did
# not take it. Each standard-cell output whose extracted load at the slow
# corner exceeds fraction of its Liberty limit gets a buffer beside it that
# drives the net's loads, where the pin has the given setup slack.
proc liberty_cap_limits {} {
  set limits [dict create]
  set default ""
  foreach lib $::env(LIB_FILES) {
    if {![string match *stdcell* [file tail $lib]]} continue
    set channel [open $lib]
    set cell ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell $value
      }
    }
    close $channel
    break
  }
  if {$default eq "" || [dict size $limits] == 0} {
    error "eco: no capacitance limits read from the standard-cell Liberty in LIB_FILES"
  }
  return [list $default $limits]
}

proc near_limit_outputs {fraction min_slack} {
  lassign [liberty_cap_limits] default limits
  set lowest [tcl::mathfunc::min $default {*}[dict values $limits]]
  set_max_capacitance [expr {$fraction * $lowest}] [current_design]
  set file $::reports/5_4_eco_near_limit_[file rootname [file tail $::env(ECO_OUTPUT)]].rpt
  report_check_types -max_capacitance -violators -no_line_splits -digits 5 -scenes slow > $file
  set pins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    lassign $line name limit load
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set own [expr {[dict exists $limits [$master getName]] ? [dict get $limits [$master getName]] : $default}]
    if {$load <= $fraction * $own} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack < $min_slack} {
      puts [format "eco: %s at %.1f fF of %.0f left, setup slack %s" $name [expr {$load * 1000}] [expr {$own * 1000}] $slack]
      continue
    }
    lappend pins [list $pin $iterm $name $load $own]
  }
  close $channel
  return $pins
}

# The report comes before any edit of the session (EST-0104, see the macro
# session), so the pins are found first and buffered after.
proc buffer_near_limit {pins fraction cell} {
  foreach entry $pins {
    lassign $entry pin iterm name load own
    lassign [pin_xy $iterm] x y
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_capbuf -net_name eco_capnet
    puts [format "eco: %s at %.1f fF of %.0f buffered with %s" $name [expr {$load * 1000}] [expr {$own * 1000}] $cell]
  }
  puts "eco: [llength $pins] outputs over [expr {$fraction * 100}]% of their capacitance limit buffered"
}

# Clock nets whose slew at a register's clock pin exceeds the limit at the
# slow corner get a clock buffer near their far sinks (run r12: a branch of the functional
# tree, 283 x 192 um, read 658 ps at the typical corner and 869 ps at the
# slow one at pattern-cache macro 1's read registers, and was the only net
# over sign-off's limit; the next one read 362 ps at the slow corner). Sinks within the near distance
# of the driver stay on it, and a driver farther than twice that distance
# from the far sinks' centroid gets a second buffer half-way.
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: no single driver on the net of [get_full_name $pin]"
  }
  return [get_cells -of_objects $driver]
}

proc split_clock_nets {limit near cell} {
  set split 0
  foreach net [get_nets -quiet *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set worst 0.0
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads $pin
      if {![get_property $pin is_register_clock]} continue
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst <= $limit} continue
    lassign [pin_xy $driver] dx dy
    set far {}
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      lassign [pin_xy [sta::sta_to_db_pin $pin]] x y
      if {abs($x - $dx) + abs($y - $dy) > $near * 1000} {
        lappend far $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $far]} {
      puts "eco: clock net [$db_net getName] reads [format %.3f $worst] ns, and no sink lies\
        farther than $near um from its driver"
      continue
    }
    set cx [expr {$sx / [llength $far] / 1000.0}]
    set cy [expr {$sy / [llength $far] / 1000.0}]
    set name [$db_net getName]
    # insert_buffer adds a number to the names that it is given, so each
    # new buffer is found as the driver of its loads' net.
    insert_buffer -net $net -load_pins $far -buffer_cell $cell -location [list $cx $cy] \
      -buffer_name eco_clkbuf_${split} -net_name eco_clknet_${split}
    set buffer [driver_inst [lindex $far 0]]
    set inserted [list $buffer]
    set distance [expr {abs($cx - $dx / 1000.0) + abs($cy - $dy / 1000.0)}]
    if {$distance > 2 * $near} {
      set mx [expr {($cx + $dx / 1000.0) / 2}]
      set my [expr {($cy + $dy / 1000.0) / 2}]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell $cell \
        -location [list $mx $my] -buffer_name eco_clkbuf_${split}_mid \
        -net_name eco_clknet_${split}_mid
      lappend inserted [driver_inst $input]
    }
    set names {}
    foreach inst $inserted {
      set db_inst [sta::sta_to_db_inst $inst]
      lappend names [$db_inst getName]
      foreach iterm [$db_inst getITerms] {
        set inet [$iterm getNet]
        if {$inet ne "NULL" && ![$inet isSpecial] && [$inet getSigType] ni {POWER GROUND}} {
          $inet setSigType CLOCK
        }
      }
    }
    puts "eco: clock net $name reads [format %.3f $worst] ns at a register;\
      [llength $far] of [llength $loads] sinks moved to $names, [format %.0f $distance] um\
      from the driver"
    incr split
  }
  puts "eco: $split clock nets split"
}

# Delay chains on the extracted parasitics. The chains ahead of the clock
# muxes were trimmed on the global routes, where the scan subtrees spread
# 0.071 ns (run r12); after routing they spread 0.802 ns (r12) and 0.982 ns
# after the repair (r15), and capture hold missed between groups by up to
# 0.334 ns. The first main round of each pass trims them again
# (balance_chains, flow/cts_clock_groups.tcl) with every untouched net on
# its extraction. Between edits, the nets of the chains and the muxes'
# inputs whose pins differ from the extraction are estimated from the
# placement.
proc chain_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match cfg_delay_* $name] || [string match scan_delay_* $name]} {
      set pins {A X}
    } elseif {[string match u_clock_mux_* $name]} {
      set pins {A0 A1}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc chain_refresh {} {
  if {![info exists ::extracted_pins]} {
    set ::extracted_pins [dict create]
    foreach row [read_table $::results/${::reference}_nets.tsv] {
      dict set ::extracted_pins [lindex $row 0] [lrange $row 1 end]
    }
  }
  set nets [dict create]
  foreach net [chain_nets] {
    dict set nets [$net getName] $net
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  set count 0
  foreach net [dict values $nets] {
    set name [$net getName]
    if {[dict exists $::extracted_pins $name] && [dict get $::extracted_pins $name] eq [net_pins $net]} continue
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} {
      error "eco: chain net $name not found in the timing network"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  sta::delays_invalid
  puts "eco: $count chain nets estimated"
}

# A name for a new cell that neither the design nor the table of cells as
# received holds: the legalizer moves only cells that the table lacks, so
# a new cell that took the name of one removed in the same session would
# stay where it was put (DPL-0033).
proc fresh_name {prefix} {
  if {![info exists ::received_names]} {
    set ::received_names [read_cells]
  }
  set index 0
  while {[$::block findInst ${prefix}_$index] ne "NULL" || [dict exists $::received_names ${prefix}_$index]} {
    incr index
  }
  return $index
}

# clk_cfg against clk at both corners. The chain step (balance_chains)
# sets each clk_cfg mux's chain of delay buffers so that its registers meet
# the mean of all clk registers at the slow corner. The buffers' delays
# shrink more from slow to fast than the tree's wires do: on run r18 group
# 3's clk_cfg registers sat 0.069 ns before its clk registers at slow (limit
# 0.150 ns, 2% of the period) and 0.123 ns before them at fast (limit
# 0.075 ns, halved there as the clock-tree check does). Each clk_cfg chain
# then takes one more buffer, or one buffer less, of the given cells where
# that lowers the worst of the four balances (its group's clk registers and
# all clk registers, at the slow and the fast corner) measured against
# their limits, until no edit lowers it.
proc mux_arrival {muxes early} {
  set arrivals {}
  foreach mux $muxes {
    foreach sink [clock_sinks [[$mux findITerm X] getNet]] {
      lassign $sink iterm kind
      if {$kind eq "sram"} continue
      lappend arrivals [expr {$early ? [early_arrival $iterm] : [late_arrival $iterm]}]
    }
  }
  return [mean $arrivals]
}

proc cfg_balance_score {mux references limit} {
  set slow [mux_arrival [list $mux] 0]
  set fast [mux_arrival [list $mux] 1]
  set worst 0.0
  set text {}
  foreach {name slow_ref fast_ref} $references {
    set worst [expr {max($worst, abs($slow - $slow_ref) / $limit, abs($fast - $fast_ref) / (0.5 * $limit))}]
    lappend text [format "%s %+.3f slow %+.3f fast" $name [expr {$slow - $slow_ref}] [expr {$fast - $fast_ref}]]
  }
  return [list $worst [join $text ", "]]
}

proc cfg_chain_add {mux master} {
  set input [$mux findITerm A0]
  set prefix "cfg_delay_[mux_name $mux]"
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

proc cfg_chain_remove {mux} {
  set input  [$mux findITerm A0]
  set net    [$input getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return 0
  }
  set buffer [$driver getInst]
  if {![string match "cfg_delay_[mux_name $mux]_*" [$buffer getName]]} {
    return 0
  }
  set source [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

proc balance_cfg_corners {cells refresh} {
  set period [get_property [get_clocks clk] period]
  set limit  [expr {0.02 * $period}]
  set all    [group_muxes u_clock_mux_g*]
  foreach mux [group_muxes u_clock_mux_cfg_*] {
    set group [$::block findInst [string map {_cfg {}} [$mux getName]]]
    set references [list all [mux_arrival $all 0] [mux_arrival $all 1]]
    if {$group ne "NULL"} {
      lappend references [$group getName] [mux_arrival [list $group] 0] [mux_arrival [list $group] 1]
    }
    lassign [cfg_balance_score $mux $references $limit] score text
    puts [format "chains: %s clk_cfg balance %.2f of its limits (%s)" [$mux getName] $score $text]
    for {set round 0} {$round < 3} {incr round} {
      set best ""
      set best_score $score
      foreach edit [concat $cells remove] {
        if {$edit eq "remove"} {
          # The trial bypasses the buffer next to the mux and then joins it
          # again, so that the buffer keeps its name and its legal place.
          set input  [$mux findITerm A0]
          set net    [$input getNet]
          set driver [net_driver $net]
          if {$driver eq "NULL" || [llength [$net getITerms]] != 2
              || ![string match "cfg_delay_[mux_name $mux]_*" [[$driver getInst] getName]]} continue
          $input disconnect
          $input connect [[[$driver getInst] findITerm A] getNet]
          {*}$refresh
          lassign [cfg_balance_score $mux $references $limit] trial
          $input disconnect
          $input connect $net
        } else {
          set buffer [cfg_chain_add $mux $edit]
          {*}$refresh
          lassign [cfg_balance_score $mux $references $limit] trial
          cfg_chain_remove $mux
        }
        {*}$refresh
        puts [format "chains: %s with %s: %.2f" [$mux getName] $edit $trial]
        if {$trial < $best_score - 0.02} {
          set best $edit
          set best_score $trial
        }
      }
      if {$best eq ""} break
      if {$best eq "remove"} {
        cfg_chain_remove $mux
      } else {
        cfg_chain_add $mux $best
      }
      {*}$refresh
      lassign [cfg_balance_score $mux $references $limit] score text
      puts [format "chains: %s takes %s, balance %.2f of its limits (%s)" [$mux getName] $best $score $text]
    }
  }
}

# SRAM feeds from a higher tree level. The feed step (refeed_srams) moves
# an SRAM's clock buffer to another net of its group's tree that lies
# within some 0.3 mm. On run r18 five macros kept leads of 0.252 to 0.262
# ns at slow (window 0.30 to 0.80) and 0.101 to 0.111 ns at fast (0.15 to
# 0.40), since the nets early enough lay 0.5 to 0.7 mm away: line-buffer
# macros 5 and 7 at (1213, 325 to 367) um hung on a net at 3.438 ns whose
# ancestors at 3.168 and 2.911 ns sat 0.52 and 0.63 mm away. An SRAM whose
# clock still leads by less than the target less tolerance gets a clock
# buffer of its own beside the driver of the ancestor net whose arrival,
# with est_delay ns for that buffer and 0.2 ns a millimetre of wire to the
# SRAM's clock buffer, comes nearest the arrival that the target asks for.
# The buffer drives only the long wire, so the other sinks of the ancestor
# net keep their arrival. The result is measured on the placement estimate
# and undone where it does not come nearer.
proc own_feeds {lead tolerance cell est_delay margin} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no master $cell for the SRAM feeds"
  }
  set count 0
  foreach buffer [$::block getInsts] {
    if {![string match sram_clkbuf_* [$buffer getName]]} continue
    set input [$buffer findITerm A]
    set feed  [$input getNet]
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
    set before [expr {$registers - [macro_clock_arrival $macro]}]
    if {$before - $lead > -$tolerance} continue
    # The placement estimate of the new feed reads the lead margin ns
    # longer than the routed extraction will, so the edit aims that much
    # beyond the target.
    set error  [expr {$before - $lead - $margin}]
    set target [expr {[late_arrival $input] + $error}]
    lassign [$buffer getLocation] x y

    # Ancestor nets of the feed, up to the group's clock mux
    set best NULL
    set best_cost [expr {abs($error)}]
    set net $feed
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      set up [net_driver $net]
      if {$up eq "NULL" || [llength [$net getITerms]] > 8} continue
      lassign [[$up getInst] getLocation] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1.0e6}]
      set estimate [expr {[late_arrival $up] + $est_delay + 0.2 * $distance}]
      set cost [expr {abs($estimate - $target)}]
      if {$cost < $best_cost - 0.05} {
        set best_cost $cost
        set best [list $net $up $estimate $distance]
      }
    }
    if {$best eq "NULL"} {
      puts [format "sram_feed: %s leads by %.3f ns, and no higher net comes nearer" \
        [$macro getName] $before]
      continue
    }
    lassign $best source up estimate distance

    set index [fresh_name sram_feed]
    set new [odb::dbInst_create $::block $master sram_feed_$index]
    lassign [[$up getInst] getLocation] ux uy
    $new setLocation $ux $uy
    $new setPlacementStatus PLACED
    set new_net [odb::dbNet_create $::block sram_feed_net_$index]
    $new_net setSigType CLOCK
    [$new findITerm A] connect $source
    [$new findITerm X] connect $new_net
    $input disconnect
    $input connect $new_net
    chain_refresh
    set after [expr {$registers - [macro_clock_arrival $macro]}]
    if {abs($after - $lead - $margin) >= abs($error)} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $new
      odb::dbNet_destroy $new_net
      chain_refresh
      puts [format "sram_feed: %s leads by %.3f ns, by %.3f ns from %s with a buffer of its own; undone" \
        [$macro getName] $before $after [$source getName]]
      continue
    }
    # A buffer of an earlier pass that now drives nothing goes
    set old [net_driver $feed]
    if {$old ne "NULL" && [string match sram_feed_* [[$old getInst] getName]]
        && [llength [$feed getITerms]] == 1} {
      odb::dbInst_destroy [$old getInst]
      odb::dbNet_destroy $feed
      chain_refresh
    }
    incr count
    puts [format "sram_feed: %s leads by %.3f ns, now %.3f ns from %s (%.3f mm away, estimate %.3f ns at the clock buffer) through sram_feed_%d" \
      [$macro getName] $before $after [$source getName] $distance $estimate $index]
  }
  puts "sram_feed: $count SRAM clocks fed from a higher tree level"
}

# Feed buffers of earlier passes that drive nothing. An output pin on a net
# without loads gets no route guide, and detailed routing stops on it
# (DRT-0222, run r19's second pass, after the feed step had moved five
# SRAM clock buffers off the feeds of the first pass).
proc remove_idle_feeds {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match sram_feed_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr count
  }
  puts "sram_feed: $count idle feed buffers removed"
}

# Free against gated registers of one group. The tree builder balances a
# group's free branch against its gated ones with a chain of delay buffers
# (delaybuf_*) on the free branch. On run r16's routed database, group 0's
# 450 free registers sat 0.661 ns after its 2,062 gated ones (means 4.158
# and 3.497 ns at slow, on the extraction) behind eleven such buffers of
# about 0.09 ns each, and the group's skew read 1.003 ns against 0.752. Where
# a group's free registers lie more than ECO_FREE_LATE ns after its gated
# ones, buffers come out of the head of a delay chain that feeds free
# registers only, one for each full ECO_DELAY_STEP ns of the difference.
proc kind_means {mux} {
  set times [dict create free {} gated {}]
  foreach sink [clock_sinks [[$mux findITerm X] getNet]] {
    lassign $sink iterm kind
    if {$kind in {free gated}} {
      dict lappend times $kind [late_arrival $iterm]
    }
  }
  return [lmap kind {free gated} {
    expr {[llength [dict get $times $kind]] ? [mean [dict get $times $kind]] : "none"}
  }]
}

proc single_load {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : "NULL"}]
}

# Chains of delay buffers below a net, each as its list of instances
proc delay_chains {net} {
  set chains {}
  if {$net eq "NULL"} {
    return $chains
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match delaybuf_* [$inst getName]]} {
      set chain [list $inst]
      while {1} {
        set load [single_load [[[lindex $chain end] findITerm X] getNet]]
        if {$load eq "NULL" || ![string match delaybuf_* [[$load getInst] getName]]} break
        lappend chain [$load getInst]
      }
      lappend chains $chain
      lappend chains {*}[delay_chains [[[lindex $chain end] findITerm X] getNet]]
    } elseif {![string match sram_clkbuf_* [$inst getName]]} {
      lappend chains {*}[delay_chains [[$inst findITerm X] getNet]]
    }
  }
  return $chains
}

proc remove_chain_head {chain} {
  set buffer [lindex $chain 0]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set load   [single_load $output]
  if {$load eq "NULL"} {
    error "eco: delay buffer [$buffer getName] has no single load"
  }
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc balance_free_gated {late step refresh} {
  foreach mux [concat [group_muxes u_clock_mux_g*] [group_muxes u_clock_mux_cfg_*]] {
    lassign [kind_means $mux] free gated
    if {$free eq "none" || $gated eq "none"} continue
    set before [expr {$free - $gated}]
    if {$before <= $late} {
      puts [format "eco: %s free registers %+.3f ns from gated, kept" [$mux getName] $before]
      continue
    }
    set candidates {}
    foreach chain [delay_chains [[$mux findITerm X] getNet]] {
      set kinds [lsort -unique [lmap sink [clock_sinks [[[lindex $chain end] findITerm X] getNet]] {lindex $sink 1}]]
      if {"gated" ni $kinds && "free" in $kinds} {
        lappend candidates $chain
      }
    }
    if {![llength $candidates]} {
      puts [format "eco: %s free registers %+.3f ns from gated, and no delay chain feeds free registers only" \
        [$mux getName] $before]
      continue
    }
    # The longest such chain gives up its buffers
    set chain [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $candidates] 0]
    set count [expr {min([llength $chain], int($before / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      remove_chain_head [lrange $chain $i end]
    }
    {*}$refresh
    lassign [kind_means $mux] free gated
    puts [format "eco: %s free registers from %+.3f to %+.3f ns from gated, %d of %d delay buffers removed" \
      [$mux getName] $before [expr {$free - $gated}] $count [llength $chain]]
  }
}

# A point 4 um outside the macro edge nearest to a pin, in database units
proc beside_macro {iterm} {
  lassign [pin_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                 [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $side {
    0 { set x [expr {[$box xMin] - 4000}] }
    1 { set x [expr {[$box xMax] + 4000}] }
    2 { set y [expr {[$box yMin] - 4000}] }
    3 { set y [expr {[$box yMax] + 4000}] }
  }
  return [list $x $y]
}

# Macro inputs tied with standard-cell loads. The flow's tie step
# (flow/ties.tcl) merges single-load ties eight to a cell in order of the
# load's name, so a macro's constant pins can share a tie with register
# resets elsewhere in its wrapper. On run r16 pattern-cache macro 3's
# A_BIST_BM[0] and [1] shared one tie-high cell with seven register resets
# some 450 um away, and read 1.120 ns of slew at sign-off against the
# macro's 0.595 ns; ties that drive macro pins alone met the limit over
# nets of up to 1.2 mm. The macro pins of each such net get a tie of their
# own beside their centre, one tie for the pins of each macro.
set tie_index 0
proc macro_ties {} {
  set count 0
  set pins 0
  foreach tie [$::block getInsts] {
    set master [$tie getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set output NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set macros [dict create]
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict lappend macros [$inst getName] $iterm
      } else {
        incr others
      }
    }
    if {$others == 0 || [dict size $macros] == 0} continue
    dict for {macro_name iterms} $macros {
      set xs {}
      set ys {}
      foreach iterm $iterms {
        lassign [beside_macro $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      while {[$::block findInst eco_tie_$::tie_index] ne "NULL"} {
        incr ::tie_index
      }
      set name eco_tie_$::tie_index
      set new [odb::dbInst_create $::block $master $name]
      $new setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
      $new setPlacementStatus PLACED
      set new_net [odb::dbNet_create $::block eco_tienet_$::tie_index]
      [$new findITerm [[$output getMTerm] getName]] connect $new_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
      }
      incr count
      incr pins [llength $iterms]
      puts "eco: [llength $iterms] pins of $macro_name moved from [$net getName]\
        ([[$tie getMaster] getName], $others other loads) to $name"
    }
  }
  puts "eco: $count ties added for $pins macro pins"
}

# Macro outputs near their capacitance limit. repair_design leaves the nets
# that a macro drives alone: on run r16 three macro data outputs stayed over
# the 64 fF limit at the slow corner through both passes (sign-off read up
# to 71.6 fF), and sign-off's extraction of r16's final database put eight
# of them over 90% of it. A design limit of ECO_MACRO_CAP (pF), which the
# timer takes where it is tighter than the Liberty pin's, finds them, and
# each gets a buffer beside its pin that drives the net's loads.
proc buffer_macro_outputs {limit cell} {
  # Macro names as the timer gives them, without the database's escapes
  set macros [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] 1
    }
  }
  set_max_capacitance $limit [current_design]
  set file $::reports/5_4_eco_macro_outputs_[file rootname [file tail $::env(ECO_OUTPUT)]].rpt
  report_check_types -max_capacitance -violators -no_line_splits > $file
  set pins [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    # The report names pins as the timer does; the database escapes the
    # brackets of instance names, so each pin is found through the timer.
    set name [lindex $line 0]
    if {![regexp {^(.*)/[^/]+$} $name -> inst_name] || ![dict exists $macros $inst_name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco: pin $name of $file not found in the timing network"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      error "eco: macro pin $name of $file is not a connected output"
    }
    dict set pins $name [list $pin $iterm $name]
  }
  close $channel
  set count 0
  foreach entry [dict values $pins] {
    lassign $entry pin iterm name
    lassign [beside_macro $iterm] x y
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_macrobuf -net_name eco_macronet
    puts "eco: macro output $name buffered with $cell"
    incr count
  }
  puts "eco: $count macro outputs over $limit pF buffered"
}

# Ports that switch reach a buffer first (sign-off's electrical check). On
# run r12 ten scan inputs met a scan flop's SCD directly and twelve scan
# outputs came from the test-mode AND gates. Input ports other than clocks
# get a buffer at the port that drives all their loads, and outputs a buffer
# after their driver. Buffers, delay cells and antenna diodes count as
# buffers already, and a port tied to a constant does not switch.
proc is_buffer {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                || [string match sg13g2_antenna* $master]}]
}

proc buffer_ports {cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  set names {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in $clock_ports} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "eco: net [$net getName] of port [$bterm getName] not found in the timing network"
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        set logic 0
        break
      }
      if {![is_buffer $master]} {
        set logic 1
      }
    }
    if {!$logic || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    insert_buffer -net $sta_net -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_portbuf -net_name eco_portnet
    lappend names [$bterm getName]
    incr count
  }
  puts "eco: $count ports buffered with $cell: $names"
}

# The flow's repair_design with a longest wire. On run r12 the worst setup
# path and the worst capacitance pins were size-1 registers driving nets of
# 700 um and more (extracted 509 fF, two thirds of it coupling, against some
# 130 fF by the placement estimate), which the resizer judged by its own
# estimate and left alone; the aggregate of all nets read only 10% over the
# estimate. Nets longer than ECO_MAX_WIRE_LENGTH (um), where it is given,
# are buffered. Since those runs every net that a round leaves alone keeps
# its extracted parasitics in the round, and the estimates of new nets take
# the fitted figures of plan section 11.6. On run r16's first pass the
# 400 um limit inserted 2,793 buffers in 2,009 nets in the first functional
# round and 351 in the shift round, where the extraction read 8 slew and 7
# capacitance violators; they cost some 0.6 points of utilization, and
# the limit is now left unset.
proc repair_design_long {} {
  set args [list -verbose]
  if {[env_var_exists_and_non_empty ECO_MAX_WIRE_LENGTH]} {
    lappend args -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
  }
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$args
}

# Buffers that repair_timing strings in series. On the third version's
# routed database of run r12 (variant eco3), the second-worst setup path ran
# through 46 size-1 rebuffer cells in one chain (5.5 ns of its 7.5), and six
# more chains held 5 to 22. Each chain of at least `shortest` rebuffer cells,
# each driving only the next, is removed, and the round then repairs setup
# again without buffering.
proc rebuffer_chains {shortest} {
  set made {}
  foreach inst [$::block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      dict set made [$inst getName] 1
    }
  }
  set chains {}
  dict for {name _} $made {
    set inst [$::block findInst $name]
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }] 0]
    # A chain starts where the driver is not a rebuffer cell of one load
    set head 1
    if {$input ne "" && $input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $made [[$iterm getInst] getName]]
            && [llength [$input getITerms]] == 2} {
          set head 0
        }
      }
    }
    if {!$head} continue
    set chain [list $name]
    while {1} {
      set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
      }] 0]
      if {$output eq "" || $output eq "NULL" || [llength [$output getITerms]] != 2} break
      set next ""
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || ![dict exists $made [$next getName]]} break
      set inst $next
      lappend chain [$inst getName]
    }
    if {[llength $chain] >= $shortest} {
      lappend chains $chain
    }
  }
  return $chains
}

proc remove_rebuffer_chains {shortest} {
  set chains [rebuffer_chains $shortest]
  set names [concat {*}$chains]
  puts "eco: [llength $chains] rebuffer chains of $shortest or more,\
    [llength $names] cells[expr {[llength $chains] ? ", longest [tcl::mathfunc::max {*}[lmap c $chains {llength $c}]]" : ""}]"
  # remove_buffers with no argument strips every buffer, the clock tree too
  if {[llength $names] == 0} {
    return 0
  }
  remove_buffers {*}$names
  if {[llength [rebuffer_chains $shortest]]} {
    error "eco: rebuffer chains left after their removal"
  }
  return [llength $names]
}

# Detailed routing of the nets without wires. A net that the edits did not
# touch can lose the access to one of its pins (DRT-1231). Such nets lose
# their wires as well, and routing starts again. The error names the pin in
# the log only, so the log is kept.
proc route_args {drc_report} {
  set args [list -output_drc $drc_report -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $args
}

proc route {drc_report stem} {
  set args [route_args $drc_report]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete $drc_report
    set log $::reports/${stem}_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route {*}$args} message]
    utl::teeFileEnd
    if {!$failed} {
      return [drc_count $drc_report]
    }
    set nets [dict create]
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {![string match *DRT-1231* $line]} continue
      foreach word [regexp -all -inline {[^\s(){}'",]+} $line] {
        set word [string trimright $word .:]
        foreach name [lsort -unique [list $word [string map {\\ {}} $word]]] {
          set iterm [$::block findITerm $name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
          }
          set bterm [$::block findBTerm $name]
          if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            dict set nets [[$bterm getNet] getName] [$bterm getNet]
          }
        }
      }
    }
    close $channel
    if {![dict size $nets]} {
      error "eco: detailed routing stopped ($message), see $log"
    }
    puts "eco: DRT-1231, [destroy_wires [dict values $nets]] more wires removed:\
      [dict keys $nets]"
  }
  error "eco: detailed routing still stops with DRT-1231 after four attempts"
}

# Drivers that a SPEF leaves without parasitics although their net has
# other pins. The extraction can miss where a branch joins its net without a
# vertex there, and then writes that branch apart from the driver's tree.
proc open_nets {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set nets [dict create]
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set inst [$::block findInst $inst_name]
      set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    } else {
      set pin [$::block findBTerm $name]
    }
    if {$pin eq "NULL"} {
      error "eco: unannotated pin $name not found in the database"
    }
    # An output left unconnected, such as a clock tree's dummy load, has no net
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ============================================================================
# Top session
# ============================================================================
if {$step eq "run"} {
  # Inputs
  foreach corner {slow fast} {
    if {$corner ni $corners} {
      error "eco: CORNERS is '$corners', and the repair needs the $corner corner"
    }
  }
  set inputs [list $::env(ECO_SOURCE_ODB) $::env(ECO_SOURCE_SDC) $::env(ECO_SOURCE_DRC)]
  foreach mode $modes {
    lappend inputs [file dirname $::env(TREE_SDC_FILE)]/$mode.sdc
  }
  foreach file $inputs {
    if {![file exists $file]} {
      error "eco: no $file"
    }
  }
  file delete $figures $results/5_4_eco_guard.tsv

  # Rounds
  extract $::env(ECO_SOURCE_ODB) 5_4_eco_before
  session prepare

  # Setup is repaired in the main mode only. The other modes' hold buffers
  # can sit on its paths, so the main mode comes round again at the end.
  set rounds $modes
  if {[llength $modes] > 1} {
    lappend rounds $main
  }
  session clocks ECO_SPLIT 1 ECO_INPUT $results/5_4_eco_0.odb ECO_OUTPUT $results/5_4_eco_clocks.odb
  session macros ECO_INPUT $results/5_4_eco_clocks.odb ECO_OUTPUT $results/5_4_eco_macros.odb
  set input $results/5_4_eco_macros.odb
  set index 0
  foreach mode $rounds {
    set output $results/5_4_eco_[incr index].odb
    session repair ECO_MODE $mode ECO_ROUND $index ECO_INPUT $input ECO_OUTPUT $output
    set input $output
  }

  session route ECO_INPUT $input

  # Later passes: the routed nets read slower than the estimates that the
  # rounds repaired on (run r15: setup +0.100 ns estimated, -0.347 ns
  # extracted; capture hold +0.030 and -0.315 ns), and nets that a round
  # buffered on estimates broke the slew limit once routed (pattern-cache
  # macro 3's A_BIST_BM pins, 1.346 ns at sign-off). Each later pass runs
  # the rounds again on the extraction of the pass before, which then covers
  # every net, and routes what they changed. A test-mode round of a later
  # pass repairs only where that extraction shows a miss. On run r17 the
  # capture round of the second pass put four delay cells (0.59 to 0.75 ns
  # each at slow) on one functional path that had some 2.2 ns of setup slack
  # without them, and functional setup went from +0.117 to -0.855 ns (TNS
  # -157.8 ns), which the last round brought back only to -0.375 ns. The
  # test-mode rounds of later passes therefore hold every net with less
  # than ECO_GUARD_LATER ns of functional setup slack.
  for {set pass 2} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    set previous 5_4_eco_pass[expr {$pass - 1}]
    extract $results/6_1_fill.odb $previous
    session measure ECO_REFERENCE $previous ECO_STAGE pass[expr {$pass - 1}]
    set table 5_4_eco_cells_pass$pass.tsv
    session reopen ECO_CELLS $table ECO_OUTPUT $results/5_4_eco_pass${pass}_0.odb
    session clocks ECO_SPLIT 0 ECO_REFERENCE $previous ECO_CELLS $table \
      ECO_INPUT $results/5_4_eco_pass${pass}_0.odb ECO_OUTPUT $results/5_4_eco_pass${pass}_clocks.odb
    session macros ECO_REFERENCE $previous ECO_CELLS $table \
      ECO_INPUT $results/5_4_eco_pass${pass}_clocks.odb ECO_OUTPUT $results/5_4_eco_pass${pass}_macros.odb
    set input $results/5_4_eco_pass${pass}_macros.odb
    set index 0
    foreach mode $rounds {
      set output $results/5_4_eco_pass${pass}_[incr index].odb
      session repair ECO_MODE $mode ECO_ROUND $index ECO_REFERENCE $previous \
        ECO_CELLS $table ECO_INPUT $input ECO_OUTPUT $output ECO_GUARD $::env(ECO_GUARD_LATER)
      set input $output
    }
    session route ECO_INPUT $input ECO_REFERENCE $previous ECO_CELLS $table
  }
  extract $results/6_1_fill.odb 5_4_eco_after
  session measure ECO_REFERENCE 5_4_eco_after ECO_STAGE after

  # Summary
  set rows [read_table $figures]
  set timing [dict create]
  set counts [dict create]
  foreach row $rows {
    if {[lindex $row 0] eq "timing"} {
      dict set timing {*}[lrange $row 1 3] [lrange $row 4 end]
    } else {
      dict set counts {*}[lrange $row 0 1] [lindex $row 2]
    }
  }
  puts ""
  puts [format "%-8s %-5s %-7s %9s %11s %9s %6s %6s %7s" \
    mode corner stage "WNS (ns)" "TNS (ns)" "hold (ns)" slew cap fanout]
  set stages {before}
  for {set pass 1} {$pass < $::env(ECO_PASSES)} {incr pass} {
    lappend stages pass$pass
  }
  lappend stages after
  foreach mode $modes {
    foreach corner $corners {
      foreach stage $stages {
        if {![dict exists $timing $stage $mode $corner]} {
          error "eco: no $stage figures for mode $mode at the $corner corner"
        }
        puts [format "%-8s %-5s %-7s %9.3f %11.3f %9.3f %6d %6d %7d" \
          $mode $corner $stage {*}[dict get $timing $stage $mode $corner]]
      }
    }
  }
  puts ""
  foreach {key label} {drc "router violations" antenna "antenna nets" hold "hold buffers"} {
    puts [format "%-18s before %-26s after %s" $label \
      [dict get $counts $key before] [dict get $counts $key after]]
  }
  exit
}

# ============================================================================
# Routed design as received
# ============================================================================
if {$step eq "prepare"} {
  open_design $::env(ECO_SOURCE_ODB)
  if {![design_is_routed]} {
    error "eco: $::env(ECO_SOURCE_ODB) has unrouted nets"
  }
  # Figures before repair
  foreach mode $modes {
    load $mode 5_4_eco_before
    figures before $mode
  }
  record drc before [drc_count $::env(ECO_SOURCE_DRC)]
  record antenna before [check_antennas]
  record hold before [hold_area]

  # Metal fill would block the router, and the flow's fill is put back at
  # the end.
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  # Cells as received
  set channel [open $cells w]
  puts $channel "# Generated by flow/eco.tcl from $::env(ECO_SOURCE_ODB)"
  foreach inst [$block getInsts] {
    puts $channel [join [list [$inst getName] {*}[$inst getLocation] [[$inst getMaster] getName]] \t]
  }
  close $channel

  write_db $results/5_4_eco_0.odb
  exit
}

# ============================================================================
# Clock edits on a fresh extraction
# ============================================================================
# Each pass edits the tree in a session of its own before its rounds: the
# edits destroy nets, and on run r16's second pass repair_design stopped with
# EST-0104 (inconsistent parasitics state) in the session where a chain trim
# had destroyed a net that the session had estimated before.
if {$step eq "clocks"} {
  open_design $::env(ECO_INPUT)
  suppress_message STA 1651
  load $main $reference [changed_cells {new moved}]
  est::set_parasitics_src placement
  if {$::env(ECO_SPLIT)} {
    split_clock_nets $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_NEAR) $::env(ECO_CLOCK_BUFFER)
  }
  balance_free_gated $::env(ECO_FREE_LATE) $::env(ECO_DELAY_STEP) chain_refresh
  balance_chains 0.12 {} chain_refresh
  balance_cfg_corners $::env(ECO_CFG_CELLS) chain_refresh
  # The feed step of the first pass picks among nearby tree nets. On run
  # r19's second pass it moved five SRAM clock buffers off the feeds of
  # their own that the first pass had given them, at leads of 0.33 to 0.38
  # ns, to nets that left three of them at 0.19 ns; the later passes
  # therefore only feed short leads from higher nets.
  if {$::env(ECO_SPLIT)} {
    refeed_srams $::env(SRAM_CLOCK_LEAD) {} chain_refresh
  }
  own_feeds $::env(SRAM_CLOCK_LEAD) $::env(ECO_FEED_TOLERANCE) $::env(ECO_FEED_BUFFER) \
    $::env(ECO_FEED_DELAY) $::env(ECO_FEED_MARGIN)
  remove_idle_feeds
  legalize
  write_db $::env(ECO_OUTPUT)
  exit
}

# ============================================================================
# Macro-pin edits
# ============================================================================
# The macro pins' output buffers and ties follow the clock edits in a session
# of their own. A timing report after an edit of nets that carry extracted
# parasitics stops with EST-0104 (inconsistent parasitics state): on run
# r17 the capacitance report did so in the clock session of the second pass,
# after a chain trim, and in this session after the tie edits. The report
# therefore comes first, and the tie edits, which the timer does not follow,
# last.
if {$step eq "macros"} {
  open_design $::env(ECO_INPUT)
  suppress_message STA 1651
  load $main $reference [changed_cells {new moved}]
  est::set_parasitics_src placement
  set near [near_limit_outputs $::env(ECO_CAP_FRACTION) $::env(ECO_CAP_SLACK)]
  buffer_macro_outputs $::env(ECO_MACRO_CAP) $::env(ECO_MACRO_BUFFER)
  buffer_near_limit $near $::env(ECO_CAP_FRACTION) $::env(ECO_CAP_BUFFER)
  macro_ties
  legalize
  write_db $::env(ECO_OUTPUT)
  exit
}

# ============================================================================
# Repair round in one mode
# ============================================================================
if {$step eq "repair"} {
  set mode $::env(ECO_MODE)
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
  open_design $::env(ECO_INPUT)

  # The SPEF names pins that earlier rounds moved to other nets, and the
  # reader warns of each (STA-1651). Those nets are estimated afresh.
  suppress_message STA 1651
  load $mode $reference [changed_cells {new moved}]
  report_mode $mode

  # Every net that the repair does not touch keeps its extracted
  # parasitics, and the resizer estimates the nets that it splits or
  # creates from the placement. The first version of this round set the
  # signal wires aside and routed globally afresh (the resizer had stopped
  # with RSZ-0074 on the router's guides of a small test design): on the
  # routed database of run r11 those global routes read 28 slew violators
  # where the extraction read 122, and capture hold -0.959 ns where it read
  # -0.241 ns, and the round did not converge. The wires stay on their nets
  # here; the route step removes those of the nets that the round changed.
  set round [file rootname [file tail $::env(ECO_OUTPUT)]]
  set guard $results/5_4_eco_guard.tsv
  set first_main [expr {$mode eq $main && ![file exists $guard]}]
  # The first main round of a pass starts on a fresh extraction.
  set fresh [expr {$mode eq $main && $::env(ECO_ROUND) == 1}]
  if {$fresh || [needs_repair $mode $reports/${round}_${mode}_electrical.rpt]} {
    est::set_parasitics_src placement
    if {$first_main} {
      buffer_ports $::env(ECO_PORT_BUFFER)
    }
    if {$mode ne $main} {
      puts "eco: [hold_guard $guard 1] nets held for the setup of mode $main"
    }
    repair_design_long
    if {$mode eq $main} {
      repair_timing_helper -setup -skip_buffer_removal
      if {[remove_rebuffer_chains $::env(ECO_REBUFFER_CHAIN)]} {
        repair_timing_helper -setup -skip_buffer_removal -skip_buffering
      }
    }
    repair_timing_helper -hold -skip_buffer_removal
    set guard_value [expr {[info exists ::env(ECO_GUARD)] ? $::env(ECO_GUARD) : $::env(ECO_GUARD_SETUP)}]
    if {$mode eq $main} {
      mend_hold $mode $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(ECO_MEND_CELLS) \
        $guard_value {}
      report_mode $mode
      write_guard $guard $guard_value
    } else {
      hold_guard $guard 0
      mend_hold $mode $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(ECO_MEND_CELLS) \
        $guard_value [guard_slacks $guard]
      report_mode $mode
    }

    # Each round leaves a legal placement, so that the next one times the
    # cells where they will stay.
    legalize
  }
  puts "eco: hold buffers [hold_area]"
  write_db $::env(ECO_OUTPUT)
  exit
}

# ============================================================================
# Legalization and routing
# ============================================================================
if {$step eq "route"} {
  open_design $::env(ECO_INPUT)

  # Wires of changed nets
  legalize
  set changed [changed_cells {new moved resized}]
  set dirty [stale_nets $reference $changed]
  set removed [destroy_wires $dirty]
  puts "eco: [llength $changed] cells new, moved or resized,\
    [llength $dirty] nets changed, $removed wires removed"

  # The global router leaves nets with wires as they are, so it routes just
  # the changed nets here.
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/congestion_eco.rpt

  # Detailed routing
  set drc_report $reports/5_4_eco_drc.rpt
  set violations [route $drc_report 5_4_eco_route]

  # Antennas
  set antenna_args {}
  append_env_var antenna_args ANTENNA_RATIO_MARGIN -ratio_margin 1
  set round 0
  while {[set antennas [check_antennas]] > 0 && $round < $::env(ECO_ANTENNA_ROUNDS)} {
    incr round
    puts "eco: antenna round $round, $antennas nets"
    repair_antennas {*}$antenna_args
    check_legal
    set violations [route $drc_report 5_4_eco_route]
  }
  check_antennas -report_file $reports/5_4_eco_antennas.log
  record drc after $violations
  record antenna after $antennas

  if {$violations > 0 || $antennas > 0} {
    write_db $results/5_4_eco_failed.odb
    error "eco: routing ends with $violations violations and $antennas antenna nets,\
      see $drc_report and $results/5_4_eco_failed.odb"
  }

  # Fill and result
  filler_placement $::env(FILL_CELLS)
  check_legal
  if {$::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
  }
  global_connect
  record hold after [hold_area]

  write_db $results/6_1_fill.odb
  file copy -force $::env(ECO_SOURCE_SDC) $results/6_1_fill.sdc
  exit
}

# ============================================================================
# Nets that the extraction leaves open
# ============================================================================
# On run r14's routed database the extraction bound one branch of the clock
# net clknet_leaf_2_clk_g1_regs to no node of its driver's tree: the SPEF
# holds the branch to one register as an island, and that register's clock
# pin had no parasitics. The wires themselves are whole (LVS passes). Each
# such net loses its wires and is routed again, and the database is
# extracted again, for at most ECO_OPEN_ROUNDS rounds.
if {$step eq "opens_run"} {
  set database $results/6_1_fill.odb
  if {![file exists $database]} {
    error "eco: no $database"
  }
  set list $results/5_4_eco_opens.tsv
  file delete $list
  for {set round 1} {$round <= $::env(ECO_OPEN_ROUNDS)} {incr round} {
    extract $database 5_4_eco_opens_$round
    session opens ECO_OPENS_STEM 5_4_eco_opens_$round
    set rows [read_table $list]
    set found [lindex $rows end 1]
    if {[lindex $rows end 0] != $round || ![string is integer -strict $found]} {
      error "eco: $list has no count for round $round"
    }
    if {$found == 0} break
  }
  record opens after $found
  if {$found > 0} {
    puts "eco: $found nets still open in the extraction after [incr round -1] rounds, see $list"
  }
  exit
}

if {$step eq "opens"} {
  open_design $results/6_1_fill.odb
  set stem $::env(ECO_OPENS_STEM)
  foreach corner $corners {
    read_spef -corner $corner $results/${stem}_$corner.spef
  }
  set nets [open_nets]
  set round [lindex [split $stem _] end]
  set channel [open $results/5_4_eco_opens.tsv a]
  puts $channel [join [list $round [dict size $nets] {*}[dict keys $nets]] \t]
  close $channel
  puts "eco: round $round, [dict size $nets] nets open in the extraction: [dict keys $nets]"
  if {[dict size $nets] == 0} {
    exit
  }

  # The fill stays: filler cells carry no routing shapes.
  set removed [destroy_wires [dict values $nets]]
  puts "eco: $removed wires removed"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/congestion_opens.rpt
  set drc_report $reports/5_4_eco_opens_drc.rpt
  set violations [route $drc_report 5_4_eco_opens_route_$round]

  # On run r17 the net routed again here broke the antenna rule once.
  set antenna_args {}
  append_env_var antenna_args ANTENNA_RATIO_MARGIN -ratio_margin 1
  set antenna_round 0
  while {[set antennas [check_antennas]] > 0 && $antenna_round < $::env(ECO_ANTENNA_ROUNDS)} {
    incr antenna_round
    puts "eco: antenna round $antenna_round, $antennas nets"
    repair_antennas {*}$antenna_args
    check_legal
    set violations [route $drc_report 5_4_eco_opens_route_$round]
  }
  if {$violations > 0 || $antennas > 0} {
    write_db $results/5_4_eco_opens_failed.odb
    error "eco: routing the open nets again ends with $violations violations and\
      $antennas antenna nets, see $drc_report and $results/5_4_eco_opens_failed.odb"
  }
  global_connect
  write_db $results/6_1_fill.odb
  exit
}

# ============================================================================
# Repaired design
# ============================================================================
if {$step eq "measure"} {
  open_design $results/6_1_fill.odb
  foreach mode $modes {
    load $mode $reference
    figures $::env(ECO_STAGE) $mode
  }
  exit
}

# ============================================================================
# Routed design of a pass, opened for the next one
# ============================================================================
# Fill comes out as in the first pass, and the cell table of the routed
# design is the one against which the next pass judges its changes.
if {$step eq "reopen"} {
  open_design $results/6_1_fill.odb
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  set channel [open $cells w]
  puts $channel "# Generated by flow/eco.tcl from $results/6_1_fill.odb"
  foreach inst [$block getInsts] {
    puts $channel [join [list [$inst getName] {*}[$inst getLocation] [[$inst getMaster] getName]] \t]
  }
  close $channel
  write_db $::env(ECO_OUTPUT)
  exit
}

error "eco: unknown step $step"
