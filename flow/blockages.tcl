# ============================================================================
# blockages.tcl  Placement blockages over macro halos and pin channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(20.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# Global placement ignores the cut rows, so a hard blockage over each halo
# keeps it out as well.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set bbox [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
      [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]
  }
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# A channel lies between a macro facing up (MX) and the nearest one above it
# facing down (R0). Channels at one height merge across columns. The placer
# would otherwise pack them with unrelated logic and starve the macro pins of
# tracks, so each is held to 60% density.
set channels [dict create]
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} continue
  set low [$lower getBBox]
  set nearest {}
  foreach upper $macros {
    set high [$upper getBBox]
    if {[$upper getOrient] ne "R0" || [$high yMin] < [$low yMax]} continue
    if {[$high xMax] <= [$low xMin] || [$high xMin] >= [$low xMax]} continue
    if {$nearest eq {} || [$high yMin] < [lindex $nearest 0]} {
      set nearest [list [$high yMin] [expr {max([$low xMin], [$high xMin])}] [expr {min([$low xMax], [$high xMax])}]]
    }
  }
  if {$nearest eq {}} continue
  lassign $nearest top left right
  set key [list [$low yMax] $top]
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] known_left known_right
    set left  [expr {min($left, $known_left)}]
    set right [expr {max($right, $known_right)}]
  }
  dict set channels $key [list $left $right]
}

dict for {key span} $channels {
  lassign $key bottom top
  lassign $span left right
  set blockage [odb::dbBlockage_create $block $left [expr {$bottom + $halo}] $right [expr {$top - $halo}]]
  $blockage setMaxDensity 60.0
  puts [format "blockages: channel %.2f to %.2f um across, %.2f to %.2f um up" \
    [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($bottom + $halo) / $dbu}] [expr {double($top - $halo) / $dbu}]]
}
