# ============================================================================
# port_buffers.tcl  A buffer behind every data input port
# ============================================================================
# The flow buffers its input ports before placement, but the scan inputs
# gain their loads only when the chains are stitched, after that step.
# Sign-off wants a buffer or pad between each switching port and the logic,
# and found 19 ports without one in run r11, scan_in among them. A port
# counts as buffered here when its net leads, through the hold repair's
# delay cells only, to one buffer; antenna diodes on the port's net aside.
# The clock ports keep the tree's own root buffers. The step runs after the
# last timing repair that could remove a buffer, on the global routes.

proc port_net_buffered {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_antenna* $master]} continue
    lappend loads $iterm
  }
  # An unread port (the AXI4-Lite inputs that the block ignores) has no load
  if {![llength $loads] && $depth == 0} {
    return 1
  }
  if {[llength $loads] != 1 || $depth > 8} {
    return 0
  }
  set inst   [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    return 1
  }
  if {[string match sg13g2_dlygate* $master]} {
    set out [[$inst findITerm X] getNet]
    return [expr {$out ne "NULL" && [port_net_buffered $out [expr {$depth + 1}]]}]
  }
  return 0
}

# Data input ports whose net does not lead, through delay cells only, to a
# single buffer
proc bare_input_ports {} {
  set block [ord::get_db_block]
  set bare {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[regexp {^clk(_cfg|_scan[0-9]+)?$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {![port_net_buffered $net 0]} {
      lappend bare $bterm
    }
  }
  return $bare
}

# Puts a buffer on each bare port's net, at the port, between the begin and
# refresh steps of the caller (legalization and parasitics)
proc buffer_bare_inputs {cell begin refresh} {
  set block [ord::get_db_block]
  set units [[$block getDb] getDbuPerMicron]
  set bare [bare_input_ports]
  if {![llength $bare]} {
    puts "port_buffers: every data input port has a buffer"
    return
  }
  {*}$begin
  foreach bterm $bare {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $net] != 1} {
      error "port_buffers: net of port $name not found by the timer"
    }
    insert_buffer -buffer_cell $cell -net $net \
      -location [list $x $y] -buffer_name "port_buffer_[regsub -all {[][]} $name _]"
  }
  {*}$refresh
  set left [llength [bare_input_ports]]
  puts "port_buffers: [llength $bare] input ports buffered, $left left without a buffer"
  if {$left} {
    error "port_buffers: $left input ports still reach logic without a buffer"
  }
}
