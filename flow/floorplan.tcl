# ============================================================================
# floorplan.tcl  Macro tiers, pin channels and halos from the core size
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by master and unit
# ----------------------------------------------------------------------------
set single_port RM_IHPSG13_1P_256x64_c2_bm_bist
set dual_port   RM_IHPSG13_2P_256x32_c2_bm_bist

proc macros_of {block master pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count $master matching $pattern, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set cache_macros  [macros_of $block $single_port *pattern_cache* 4]
set line_macros   [macros_of $block $dual_port   *line_buffer*   8]
set output_macros [macros_of $block $dual_port   *output_row*    2]

set master      [[ord::get_db] findMaster $single_port]
set sp_width    [expr {double([$master getWidth]) / $dbu}]
set sp_height   [expr {double([$master getHeight]) / $dbu}]
set master      [[ord::get_db] findMaster $dual_port]
set dp_width    [expr {double([$master getWidth]) / $dbu}]
set dp_height   [expr {double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# Facing pin edges share one channel. Back-to-back macros and neighbouring
# columns keep two halos apart, and the crossbar gap between the line-buffer
# columns is wider to hold the bank-select multiplexers.
# No signal layer crosses a macro upward, since Metal5 runs east-west, so a
# channel between two macros opens only at its ends. In run r09 the output
# row channel was shut by the core's east edge, and detailed routing took 103
# nets from it round the west end of the pair, each over 300 um longer than
# twice its bounding box. The pair now stands off the east
# edge, and the crossbar gap, through which 95 such nets of the line-buffer
# channels ran, is 40 um wider.
set halo          20.0
set channel       90.0
set column_gap    [expr {2 * $halo}]
set crossbar_gap  144.0
set east_gap      60.0
set south_band    150.0

# Macros sit on the Metal2 track pitch across and the Metal3 pitch upward,
# rounded down so that those flush with the east or north edge stay inside.
proc place_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-60s %-4s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# North tier, pattern cache
# ----------------------------------------------------------------------------
# A 2 x 2 block from the west edge. The north row faces its pins down (R0),
# the south row faces them up (MX), both into one channel.
set cache_top_row    [expr {$core_top - $sp_height}]
set cache_bottom_row [expr {$cache_top_row - $channel - $sp_height}]
foreach inst $cache_macros index {0 1 2 3} {
  set x [expr {$core_left + ($index % 2) * ($sp_width + $column_gap)}]
  if {$index < 2} {
    place_macro $inst $x $cache_top_row R0
  } else {
    place_macro $inst $x $cache_bottom_row MX
  }
}

# ----------------------------------------------------------------------------
# Line-buffer tier, two columns of four rows
# ----------------------------------------------------------------------------
# Rows pair up across a shared channel, and the two pairs stand back to back
# over the south band.
set pair_bottom  [expr {$core_bottom + $south_band}]
set pair_pitch   [expr {2 * $dp_height + $channel + 2 * $halo}]
set row_offsets  [list \
  [expr {$pair_pitch + $dp_height + $channel}] R0 \
  $pair_pitch                                  MX \
  [expr {$dp_height + $channel}]               R0 \
  0.0                                          MX]

foreach inst $line_macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set x [expr {$core_left + $column * ($dp_width + $crossbar_gap)}]
  set y [expr {$pair_bottom + [lindex $row_offsets [expr {2 * $row}]]}]
  place_macro $inst $x $y [lindex $row_offsets [expr {2 * $row + 1}]]
}

# ----------------------------------------------------------------------------
# Output row pair at the east edge
# ----------------------------------------------------------------------------
set output_left [expr {$core_right - $east_gap - $dp_width}]
place_macro [lindex $output_macros 0] $output_left [expr {$pair_bottom + $dp_height + $channel}] R0
place_macro [lindex $output_macros 1] $output_left $pair_bottom MX

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# Rows are cut a halo around every macro. The placement blockages over the
# halos and channels follow in blockages.tcl, after the macro placer's check
# of the free area, which would count them on top of the macros.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
