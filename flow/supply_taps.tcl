# ============================================================================
# supply_taps.tcl  Five TopMetal2 supply taps per rail, north and south
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {round(10.0 * $dbu)}]

# Taps lie on the outermost TopMetal2 strap of each net, at the centres of
# five equal spans of the core width. The centres are cut to 10 nm, so that
# the tap edges stay on the 5 nm manufacturing grid: on the core of run r10
# they fell between grid points and the deck flagged every tap.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend straps [list [$shape yMin] [$shape yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 2} {
    error "supply_taps: $name has [llength $straps] TopMetal2 straps"
  }

  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
  $net setSpecial

  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap strap_bottom strap_top
    for {set span 0} {$span < 5} {incr span} {
      set centre [expr {[$core xMin] + (2 * $span + 1) * [$core dx] / 10}]
      set centre [expr {$centre / 10 * 10}]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer [expr {$centre - $tap_length / 2}] $strap_bottom \
        [expr {$centre + $tap_length / 2}] $strap_top
      $pin setPlacementStatus FIRM
    }
  }
}
