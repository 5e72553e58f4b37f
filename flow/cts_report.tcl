# ============================================================================
# cts_report.tcl  Slack per corner, skew per clock group, added cells
# ============================================================================

source [file join [file dirname [info script]] cts_clock_groups.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slack per corner
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts [format "report: %-4s setup WNS %7.3f ns  hold WNS %7.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_tns -max
report_tns -min

# ----------------------------------------------------------------------------
# Skew per clock group
# ----------------------------------------------------------------------------
# Late arrivals stand for the slow corner and early ones for the fast corner.
# Clock gates are left out, SRAM clock pins are shown apart.
foreach mux [concat [group_muxes u_clock_mux_g*] [group_muxes u_clock_mux_cfg_*]] {
  set late  [dict create]
  set early [dict create]
  foreach sink [clock_sinks [[$mux findITerm X] getNet]] {
    lassign $sink iterm kind
    set kinds [expr {$kind eq "sram" ? "sram" : [list all $kind]}]
    foreach group $kinds {
      dict lappend late  $group [late_arrival $iterm]
      dict lappend early $group [early_arrival $iterm]
    }
  }
  foreach kind {all free gated sram} {
    if {![dict exists $late $kind]} continue
    set slow [dict get $late $kind]
    set fast [dict get $early $kind]
    set slow_min [tcl::mathfunc::min {*}$slow]
    set slow_max [tcl::mathfunc::max {*}$slow]
    set fast_min [tcl::mathfunc::min {*}$fast]
    set fast_max [tcl::mathfunc::max {*}$fast]
    puts [format "report: %-24s %-5s %5d sinks  slow %.3f..%.3f mean %.3f skew %.3f  fast %.3f..%.3f mean %.3f skew %.3f" \
      [$mux getName] $kind [llength $slow] \
      $slow_min $slow_max [mean $slow] [expr {$slow_max - $slow_min}] \
      $fast_min $fast_max [mean $fast] [expr {$fast_max - $fast_min}]]
  }
}

# ----------------------------------------------------------------------------
# Added cells and hold-buffer share
# ----------------------------------------------------------------------------
# Cells are counted by the prefix that the tree builder, the resizer and the
# hooks give them. The share is of standard-cell area without fill.
set counts    [dict create]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(clkbuf|clkload|delaybuf|cfg_delay|sram_clkbuf|hold|rebuffer|split|wire|place|clone|gate|input|output|ANTENNA|antenna)} [$inst getName] -> prefix]} {
    dict incr counts $prefix
    if {$prefix eq "hold"} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
dict for {prefix count} $counts {
  puts [format "report: cells %-12s %6d" $prefix $count]
}
puts [format "report: standard-cell area %.0f um2, hold buffers %.0f um2 (%.2f%%)" \
  $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}]]
