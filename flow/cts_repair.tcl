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
# Delay chains
# ----------------------------------------------------------------------------
# Puts buffers between a mux input and its net until the arrival that
# measure returns reaches target, in at most four rounds of estimates.
proc delay_input {block mux pin target measure prefix {step 0.12}} {
  set delay_buf [[ord::get_db] findMaster sg13g2_buf_2]
  set input [$mux findITerm $pin]
  set count 0
  lassign [$mux getLocation] x y
  for {set round 0} {$round < 4} {incr round} {
    set deficit [expr {$target - [{*}$measure]}]
    if {$deficit < 0.05} break
    set added [expr {max(1, int(round($deficit / $step)))}]
    for {set i 0} {$i < $added} {incr i} {
      set source [$input getNet]
      set buffer [odb::dbInst_create $block $delay_buf ${prefix}_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      incr count
    }
    estimate_parasitics -placement
    set gain [expr {$deficit - ($target - [{*}$measure])}]
    set step [expr {max(0.03, $gain / $added)}]
  }
  return $count
}

proc mux_name {mux} {
  return [regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
}

# ----------------------------------------------------------------------------
# Configuration clock delay
# ----------------------------------------------------------------------------
# The tree builder balances each clock alone, and the clk_cfg trees come out
# about 1.5 ns shorter than the clk trees, whose muxes sit at the end of the
# clk trunk. Every path between the two clocks is timed in one cycle, so each
# clk_cfg mux gets a buffer chain on its functional input that brings its
# registers to the mean of the clk registers. The chain stays ahead of the
# mux, since in test mode both subtrees of a group hang on one scan clock and
# must stay balanced for capture.
set core_mean [register_mean [group_muxes u_clock_mux_g*]]
foreach mux [group_muxes u_clock_mux_cfg_*] {
  set count [delay_input $block $mux A0 $core_mean [list register_mean [list $mux]] \
    "cfg_delay_[mux_name $mux]"]
  puts [format "cts_repair: %s delayed by %d buffers, registers at %.3f ns against %.3f ns" \
    [$mux getName] $count [register_mean [list $mux]] $core_mean]
}

# ----------------------------------------------------------------------------
# Scan clock paths
# ----------------------------------------------------------------------------
# In test mode every group's clk and clk_cfg subtrees hang on one scan clock,
# and capture times paths between groups on aligned scan clocks. A probe
# clock on the four ports, with test_mode held high, gives each subtree's
# mean register arrival, and each mux's scan input gets a delay chain up to
# the latest. Matching the muxes' inputs instead left the clk_cfg subtrees
# about 1.5 ns early, since their functional delay chains lie ahead of the
# mux, and run r09 missed capture hold by 0.855 ns. The first estimate of a
# buffer's delay is 0.17 ns here, since a chain on a long scan net also takes
# up its wire's delay.
create_clock -name scan_probe -period 40.0 [get_ports {clk_scan0 clk_scan1 clk_scan2 clk_scan3}]
set_propagated_clock [get_clocks scan_probe]
set_case_analysis 1 [get_ports test_mode]
set scan_muxes  [concat [group_muxes u_clock_mux_g*] [group_muxes u_clock_mux_cfg_*]]
set scan_latest 0.0
foreach mux $scan_muxes {
  set scan_latest [expr {max($scan_latest, [register_mean [list $mux]])}]
}
foreach mux $scan_muxes {
  set before [register_mean [list $mux]]
  set count [delay_input $block $mux A1 $scan_latest [list register_mean [list $mux]] \
    "scan_delay_[mux_name $mux]" 0.17]
  puts [format "cts_repair: %s registers on the scan clock from %.3f to %.3f ns by %d buffers, latest %.3f ns" \
    [$mux getName] $before [register_mean [list $mux]] $count $scan_latest]
}
set_case_analysis 0 [get_ports test_mode]
delete_clock [get_clocks scan_probe]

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
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "cts_repair: cells $::cells_before_tree before the tree, $::cells_after_tree after it,\
  [llength [$block getInsts]] after repair"
source [file join [file dirname [info script]] cts_report.tcl]
