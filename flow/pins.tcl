# ============================================================================
# pins.tcl  Pin edges and order from the placed macro tiers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# Bounding box in microns of the macros whose names match a pattern
proc macro_extent {block pattern} {
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return [lmap value $box { expr {double($value) / $dbu} }]
}

# Places pins in the given order along one edge, centred on a coordinate.
# North and south pins take Metal2 on its 0.48 um tracks, east and west pins
# Metal3 on its 0.42 um tracks; bit 0 of a bus lies west or south.
proc place_edge {edge names centre pitch} {
  upvar die_left left die_bottom bottom die_right right die_top top
  set start [expr {$centre - 0.5 * $pitch * ([llength $names] - 1)}]
  foreach name $names {
    if {$edge in {north south}} {
      set x [expr {round($start / 0.48) * 0.48}]
      set y [expr {$edge eq "north" ? $top : $bottom}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.20 1.00} -force_to_die_boundary
    } else {
      set x [expr {$edge eq "east" ? $right : $left}]
      set y [expr {round($start / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.00 0.20} -force_to_die_boundary
    }
    set start [expr {$start + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set cache_box  [macro_extent $block *pattern_cache*]
set line_box   [macro_extent $block *line_buffer*]
set output_box [macro_extent $block *output_row*]

# ----------------------------------------------------------------------------
# North, pattern stream over the ingest corner
# ----------------------------------------------------------------------------
set pattern_pins [concat [bus pat_tdata 64] pat_tvalid pat_tlast pat_tuser pat_tready]
place_edge north $pattern_pins [expr {0.5 * ([lindex $cache_box 2] + $die_right)}] 4.80

# ----------------------------------------------------------------------------
# East and west, through bus across the centre band
# ----------------------------------------------------------------------------
set centre_band [expr {0.5 * ([lindex $line_box 3] + [lindex $cache_box 1])}]
place_edge west [bus xbus_i 128] $centre_band 2.52
place_edge east [bus xbus_o 128] $centre_band 2.52

# ----------------------------------------------------------------------------
# East, pixel stream beside the output row channel
# ----------------------------------------------------------------------------
set output_channel [expr {0.5 * ([lindex $output_box 1] + [lindex $output_box 3])}]
set pixel_pins [concat [bus pix_tdata 32] pix_tvalid pix_tlast pix_tuser pix_tready]
place_edge east $pixel_pins $output_channel 2.10

# ----------------------------------------------------------------------------
# South, configuration, clocks, resets and test
# ----------------------------------------------------------------------------
set config_pins [concat \
  cfg_awvalid cfg_awready [bus cfg_awaddr 12] [bus cfg_awprot 3] \
  cfg_wvalid cfg_wready [bus cfg_wdata 32] [bus cfg_wstrb 4] \
  cfg_bvalid cfg_bready [bus cfg_bresp 2] \
  cfg_arvalid cfg_arready [bus cfg_araddr 12] [bus cfg_arprot 3] \
  cfg_rvalid cfg_rready [bus cfg_rdata 32] [bus cfg_rresp 2] cfg_irq]
set clock_pins [list clk rst_n clk_cfg rst_cfg_n clk_scan0 clk_scan1 clk_scan2 clk_scan3]
set test_pins  [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
place_edge south [concat $config_pins $clock_pins $test_pins] [expr {0.5 * ($die_left + $die_right)}] 4.80
