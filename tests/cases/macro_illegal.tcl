# ============================================================================
# macro_illegal.tcl  Macros rotated, off grid, overlapping and outside
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] \
  rotated shifted overlapping outside neighbour

# Fixed macros refuse to move, so they are released and fixed again after.
foreach inst [list $rotated $shifted $overlapping $outside] {
  $inst setPlacementStatus PLACED
}

set origin [$rotated getLocation]
$rotated setOrient R90
$rotated setLocation {*}$origin

set origin [$shifted getLocation]
$shifted setLocation [expr {[lindex $origin 0] + 100}] [lindex $origin 1]

set origin [$outside getLocation]
$outside setLocation [expr {[$core xMax] - 480}] [lindex $origin 1]

set origin [$neighbour getLocation]
$overlapping setLocation [expr {[lindex $origin 0] + 4800}] [expr {[lindex $origin 1] + 4200}]

foreach inst [list $rotated $shifted $overlapping $outside] {
  $inst setPlacementStatus FIRM
}
