# ============================================================================
# scan_replace.tcl  Scan flops in place of plain flops
# ============================================================================

# scan_replace crashes on this kit once the power grid is built, so the flops
# are swapped here, right after the floorplan.
scan_replace

# ----------------------------------------------------------------------------
# Scan enable and scan input
# ----------------------------------------------------------------------------
# Every SCE pin joins the scan_en port, which the functional constraints hold
# at 0. Until the chains are stitched by location, each SCD pin takes its own
# flop's output: that costs no cell and is about as long as a chain's hop.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  0
set unloaded    {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL" || [$master findMTerm SCD] eq "NULL"} continue
  incr scan_flops
  [$inst findITerm SCE] connect $scan_enable

  set output NULL
  foreach pin {Q Q_N} {
    if {[$master findMTerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set output [[$inst findITerm $pin] getNet]
      break
    }
  }
  if {$output eq "NULL"} {
    lappend unloaded [$inst getName]
    set output $scan_enable
  }
  [$inst findITerm SCD] connect $output
}

puts "scan_replace: $scan_flops scan flops, SCE on [$scan_enable getName]"
if {[llength $unloaded] > 0} {
  puts "scan_replace: [llength $unloaded] flops without a loaded output, SCD on scan_en"
}
