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
# Lane clocks of the die table
# ----------------------------------------------------------------------------
# The tree builder gives every root its non-default rule, and each of the
# die table's 256 lane clock gates roots a tree of its own. In run r10 those
# 512 short nets of double width and spacing crowded the table's cluster of
# gates and left 47 router violations and 5 shorts there. Only the group
# trunks keep the rule.
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![string match *g_lane* [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr released
}
puts "cts_repair: non-default rule taken off $released lane clock nets"

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# The tree builder balances each clock alone, and the clk_cfg trees come out
# about 1.5 ns shorter than the clk trees, whose muxes sit at the end of the
# clk trunk. Every path between the two clocks is timed in one cycle, so each
# clk_cfg mux gets a buffer chain on its functional input that brings its
# registers to the mean of the clk registers. The chain stays ahead of the
# mux, since in test mode both subtrees of a group hang on one scan clock and
# must stay balanced for capture.
#
# In test mode every group's clk and clk_cfg subtrees hang on one scan clock,
# and capture times paths between groups on aligned scan clocks. Each mux's
# scan input gets a chain up to the latest subtree's mean register arrival.
# Matching the muxes' inputs instead left the clk_cfg subtrees about 1.5 ns
# early, since their functional chains lie ahead of the mux (run r09). The
# chains are trimmed again on the global routes, where the long scan nets from
# the ports read up to 1.6 ns differently (run r10).
balance_chains 0.12 {} {estimate_parasitics -placement}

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

  # Feeding net: arrival nearest the target, with 0.2 ns a millimetre of wire.
  # A long unbuffered branch also slows the net's other sinks and missed its
  # estimate by up to 0.4 ns, so wire beyond 0.3 mm costs 2 ns a millimetre.
  set best  ""
  set score 1e9
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1.0e6}]
    set cost [expr {abs([late_arrival $driver] + 0.2 * $distance - $target) \
                    + 2.0 * max(0.0, $distance - 0.3)}]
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
# The constraints hold test_mode and scan_en, and the timer then hides the
# fanout of both nets from design repair: in run r10 the test_mode port drove
# 135 loads unbuffered, with a slew of 4.5 ns. Both are freed for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

repair_timing_helper
detailed_placement

source [file join [file dirname [info script]] modes.tcl]
repair_hold_in_modes placement {} placement_refresh
check_placement -verbose
global_connect
load_mode func placement

puts "cts_repair: cells $::cells_before_tree before the tree, $::cells_after_tree after it,\
  [llength [$block getInsts]] after repair"
source [file join [file dirname [info script]] cts_report.tcl]
