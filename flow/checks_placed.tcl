# ============================================================================
# checks_placed.tcl  Constraints and supplies of the placed design
# ============================================================================

set failures 0

proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A test case edits the loaded design here to show that a check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Object queries that match nothing
# ----------------------------------------------------------------------------
# OpenSTA only warns on a query that matches nothing, and a filter that
# matches nothing passes silently, so every query of the constraints is
# counted here.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command query_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [query_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "[file tail [info script]]: COMMAND $args"
    }
    return $found
  }]
}

foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup lists unclocked registers and unconstrained register inputs,
# among them those that only a set_max_delay from an unclocked port bounds
# (the reset inputs). It leaves out output ports, so every output that a path
# reaches is added. A candidate fails when no path with a requirement
# reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set listing [sta::redirect_string_end]

set candidates {}
foreach line [split $listing "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend candidates [query_get_pins -quiet $name]
  }
}
foreach port [query_get_ports -filter "direction == output" *] {
  if {[llength [find_timing_paths -to $port -unconstrained -path_delay max]] > 0} {
    lappend candidates $port
  }
}

set unconstrained 0
foreach endpoint $candidates {
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0} continue
  fail "unconstrained endpoint [get_full_name $endpoint]"
  incr unconstrained
}
puts "INFO  [llength $candidates] endpoints checked, $unconstrained unconstrained"

# The other modes are read for their queries only.
foreach sdc $::env(CHECK_MODE_SDC) {
  read_sdc $sdc
}
foreach query $unmatched {
  fail "matches nothing: $query"
}
puts "INFO  [llength $unmatched] queries that match nothing"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance, macros included, must sit on VDD or VSS.
set supply_pins 0
set stray {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $rail} {
      lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $stray 0 9] {
  fail "supply pin $pin not on its rail"
}
if {[llength $stray] > 10} {
  fail "[expr {[llength $stray] - 10}] more supply pins not on their rails"
}
puts "INFO  $supply_pins supply pins, [llength $stray] not on VDD or VSS"

# Cells are not legalized yet, so the grid is checked for its own continuity
# from the taps, and the pins above stand for the cells.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

puts "checks_placed: $failures failures"
exit [expr {$failures > 0}]
