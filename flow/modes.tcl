# ============================================================================
# modes.tcl  Test-mode constraints and hold repair in every mode
# ============================================================================

# Clearing the timer drops every constraint, and with it the input delays
# that the constraints' helper refers to the built tree. Its record of those
# is cleared too, so that sourcing the mode sets them again.
proc load_mode {mode parasitics} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  source [file join [file dirname $::env(TREE_SDC_FILE)] $mode.sdc]
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]

  # scan_en stays free in func, as in the tree hook
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  estimate_parasitics -$parasitics
}

proc report_mode {mode} {
  puts [format "modes: %-7s setup %8.3f ns  hold %8.3f ns  setup tns %9.3f ns" $mode \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max]]
}

# Legalization and parasitics after an edit, on the placement or on the
# global routes
proc placement_refresh {} {
  detailed_placement
  estimate_parasitics -placement
}

proc route_begin {} {
  global_route -start_incremental
}

# repair_timing reroutes its own edits on the global routes, and stops with
# EST-0104 inside an incremental session that the script opened (run r11).
# Only the legalization after it runs inside one.
proc route_settle {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc route_refresh {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Shift and capture take hold only, since their 40 ns period leaves setup
# loose. Capture's hold buffers sit on functional paths, so functional setup
# is repaired again afterwards without removing buffers, which would take the
# hold buffers out again.
proc repair_hold_in_modes {parasitics begin refresh} {
  foreach mode {shift capture} {
    load_mode $mode $parasitics
    report_mode $mode
    {*}$begin
    repair_timing_helper -hold -skip_buffer_removal
    {*}$refresh
    report_mode $mode
  }
  load_mode func $parasitics
  report_mode func
  {*}$begin
  repair_timing_helper -setup -skip_buffer_removal
  repair_timing_helper -hold -skip_buffer_removal
  {*}$refresh
  report_mode func
}
