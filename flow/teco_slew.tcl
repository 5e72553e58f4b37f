# ============================================================================
# teco_slew.tcl  A buffer beside each load pin over its slew limit
# ============================================================================
# The repair stage's repair_design judges a net by the resizer's estimate of
# the nets that it would change, so a net whose extraction reads a load pin
# over its slew limit can pass it unchanged round after round. On run r28
# u_line_buffer.g_macro[3].u_sram.u_macro/A_MEN read 0.66 ns against the
# macro's 0.60 ns at the slow corner on every extraction of the repair stage
# and the timing ECO, and 0.657 ns against 0.5952 ns at sign-off: its driver,
# a size-1 sg13g2_nor2b_1 some 560 um away, rises in 0.488 ns into 19 fF, and
# the wire takes the slew on to 0.651 ns at the pin (r30's hand-off view at
# slow, functional setup slack +5.1 ns at the pin).
#
# This session reads the round's extraction in the main mode at every
# corner, before any edit (EST-0104, see flow/eco.tcl), and takes each load
# pin that report_check_types names over its slew limit. The pins of one
# net get one buffer (TECO_SLEW_BUFFER) that drives them alone: beside the
# macro edge nearest to them where they are one macro's, else at their mean
# position. The long wire then ends at a standard-cell input (limit 2.5 ns
# at slow) and the pins see a short one. A net whose pins have less setup
# slack than TECO_SLEW_SLACK (ns) is left and listed, as are violators
# that are drivers, ports or clock pins, which other steps repair. The
# round's repair and routing sessions follow, and the next round's
# extraction judges the result. The session writes the pins it took and
# those it left to TECO_SLEW_REPORT.
set ::env(ECO_STEP) library
if {[catch {source [file join [file dirname [file normalize [info script]]] eco.tcl]} message]
    && $message ne "eco: unknown step library"} {
  error "teco_slew: sourcing flow/eco.tcl stopped: $message"
}
foreach name {TECO_SLEW_INPUT TECO_SLEW_OUTPUT TECO_SLEW_BUFFER TECO_SLEW_SLACK TECO_SLEW_REPORT
              ECO_CELLS ECO_REFERENCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "teco_slew: $name not given"
  }
}

# Pins named in the max slew section of a violator report
proc slew_violators {file} {
  set pins {}
  set section ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set section $found
    } elseif {$section eq "slew" && [string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  return [lsort -unique $pins]
}

open_design $::env(TECO_SLEW_INPUT)
suppress_message STA 1651
load $main $reference [changed_cells {new moved}]
est::set_parasitics_src placement
set file [file rootname $::env(TECO_SLEW_REPORT)]_violators.rpt
report_check_types -max_slew -violators -no_line_splits > $file
set names [slew_violators $file]

# Load pins by net, with their worst setup slack; everything else is left
set by_net [dict create]
set left {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend left "$name\tport or not found"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    lappend left "$name\tdriver pin"
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [get_property $pin is_register_clock]} {
    lappend left "$name\tclock pin"
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    set slack 1e9
  }
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {[string is double -strict $value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  dict lappend by_net [$net getName] [list $pin $iterm $name $slack $slew]
}

set taken {}
set count 0
dict for {net_name entries} $by_net {
  set pins {}
  set slack 1e9
  set macros {}
  set xs {}
  set ys {}
  foreach entry $entries {
    lassign $entry pin iterm name pin_slack slew
    lappend pins $pin
    set slack [expr {min($slack, $pin_slack)}]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
      lassign [beside_macro $iterm] x y
    } else {
      lassign [pin_xy $iterm] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {$slack < $::env(TECO_SLEW_SLACK)} {
    foreach entry $entries {
      lappend left [format "%s\tsetup slack %.3f ns under %.3f" [lindex $entry 2] $slack $::env(TECO_SLEW_SLACK)]
    }
    continue
  }
  if {[llength [lsort -unique $macros]] > 1 || ([llength $macros] && [llength $macros] != [llength $pins])} {
    # Pins of several cells: the buffer goes to their mean position
    set xs [lmap entry $entries {lindex [pin_xy [lindex $entry 1]] 0}]
    set ys [lmap entry $entries {lindex [pin_xy [lindex $entry 1]] 1}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / 1000.0}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / 1000.0}]
  set db_net [$block findNet $net_name]
  set touch [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -buffer_cell $::env(TECO_SLEW_BUFFER) -location [list $x $y] \
    -buffer_name teco_slewbuf -net_name teco_slewnet
  $db_net setDoNotTouch $touch
  incr count
  foreach entry $entries {
    lassign $entry pin iterm name pin_slack slew
    lappend taken [format "%s\t%.3f\t%.3f\t%s\t%.1f\t%.1f" $name $slew $pin_slack $net_name $x $y]
    puts [format "teco_slew: %s at %.3f ns (setup slack %.3f ns) buffered with %s at (%.1f, %.1f) um" \
      $name $slew $pin_slack $::env(TECO_SLEW_BUFFER) $x $y]
  }
}

set channel [open $::env(TECO_SLEW_REPORT) w]
puts $channel "# Generated by flow/teco_slew.tcl from $::env(TECO_SLEW_INPUT)"
puts $channel "# taken: pin, slew (ns), setup slack (ns), net, buffer x, y (um)"
foreach row $taken {
  puts $channel "taken\t$row"
}
foreach row $left {
  puts $channel "left\t$row"
}
close $channel
foreach row $left {
  puts "teco_slew: left [string map {\t { }} $row]"
}
puts "teco_slew: [llength $names] pins over their slew limit, $count nets buffered, [llength $left] pins left"
if {$count} {
  legalize
}
write_db $::env(TECO_SLEW_OUTPUT)
exit
