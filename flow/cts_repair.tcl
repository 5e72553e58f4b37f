# ============================================================================
# cts_repair.tcl  Clock balancing, early SRAM clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] cts_clock_groups.tcl]

set block [ord::get_db_block]
set ::cells_after_tree [llength [$block getInsts]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# ----------------------------------------------------------------------------
# Configuration clock delay
# ----------------------------------------------------------------------------
# The tree builder balances each clock alone, and the clk_cfg trees come out
# about 1.5 ns shorter than the clk trees. Every path between the two clocks
# is timed in one cycle, so each clk_cfg mux gets a buffer chain on its output
# that brings its registers to the mean of the clk registers. The chain sits
# behind the mux, so that test mode's scan clock is delayed alike.
set core_mean [register_mean [group_muxes u_clock_mux_g*]]
set delay_buf [[ord::get_db] findMaster sg13g2_buf_2]
foreach mux [group_muxes u_clock_mux_cfg_*] {
  set output [$mux findITerm X]
  set prefix "cfg_delay_[regsub -all {[^A-Za-z0-9]+} [$mux getName] _]"
  set step   0.12
  set count  0
  lassign [$mux getLocation] x y
  for {set round 0} {$round < 4} {incr round} {
    set deficit [expr {$core_mean - [register_mean [list $mux]]}]
    if {$deficit < 0.05} break
    set added [expr {max(1, int(round($deficit / $step)))}]
    for {set i 0} {$i < $added} {incr i} {
      set previous [$output getNet]
      set buffer [odb::dbInst_create $block $delay_buf ${prefix}_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      $net setSigType CLOCK
      $output disconnect
      $output connect $net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $previous
      incr count
    }
    set gain [expr {$deficit - ($core_mean - [register_mean [list $mux]])}]
    set step [expr {max(0.03, $gain / $added)}]
  }
  puts [format "cts_repair: %s delayed by %d buffers, registers at %.3f ns against %.3f ns" \
    [$mux getName] $count [register_mean [list $mux]] $core_mean]
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer next to its clock pins, fed from the net of its
# group's free tree whose arrival lies SRAM_CLOCK_LEAD ahead of the SRAM's own
# registers. The feeding net keeps at most 8 loads, the kit's fanout limit.
set lead        $::env(SRAM_CLOCK_LEAD)
set buffer_lead 0.15
set clock_buf   [[ord::get_db] findMaster sg13g2_buf_8]
set macro_pins  [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}

dict for {inst_name pins} $macro_pins {
  set macro  [$block findInst $inst_name]
  set prefix [string range $inst_name 0 end-[string length u_macro]]
  set root   [$block findNet [lindex $pins 0 1]]

  # Registers of the SRAM's own wrapper
  set arrivals {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || ![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend arrivals [late_arrival $clock_pin]
    }
  }
  set wrapper_mean [mean $arrivals]
  set target [expr {$wrapper_mean - $lead - $buffer_lead}]

  # Clock pins' centre, just outside the pin edge
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$macro findITerm [lindex $pin 0]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [mean $xs]
  set y [mean $ys]
  set macro_box [$macro getBBox]
  if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMin] - 4000}]
  } else {
    set y [expr {[$macro_box yMax] + 4000}]
  }

  # Feeding net: arrival nearest the target, with 0.2 ns a millimetre of wire
  set best  ""
  set score 1e9
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1.0e6}]
    set cost [expr {abs([late_arrival $driver] + 0.2 * $distance - $target)}]
    if {$cost < $score} {
      set score $cost
      set best  $net
    }
  }

  set name   [string trimright "sram_clkbuf_[regsub -all {[^A-Za-z0-9]+} $prefix _]" _]
  set buffer [odb::dbInst_create $block $clock_buf $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $output
  foreach pin $pins {
    [$macro findITerm [lindex $pin 0]] connect $output
  }
  puts [format "cts_repair: %s fed from %s (%.3f ns), registers at %.3f ns" \
    $inst_name [$best getName] [late_arrival [net_driver $best]] $wrapper_mean]
}
global_connect

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# Shift runs from each flop's Q to the scan input of its neighbour in the same
# group, under the group's own tree below its clock mux. scan_en is left free
# in the flow so that those paths get hold repair against clk.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "cts_repair: cells $::cells_before_tree before the tree, $::cells_after_tree after it,\
  [llength [$block getInsts]] after repair"
source [file join [file dirname [info script]] cts_report.tcl]
