# ============================================================================
# scan_shift_rewire.tcl  Stitched netlist with one scan input skipping a flop
# ============================================================================

# Run as: SCAN_ODB=... SCAN_CHAINS=... SCAN_NETLIST=... openroad -exit this file
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Flops 98 to 100 of chain 5
set chain_file [open $::env(SCAN_CHAINS)]
set names [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position group root cell name
  if {$chain eq "5" && $cell eq "flop" && $position in {98 100}} {
    dict set names $position $name
  }
}
close $chain_file

set source [$block findInst [dict get $names 98]]
set target [[$block findInst [dict get $names 100]] findITerm SCD]
$target disconnect
$target connect [[$source findITerm Q] getNet]
puts "scan_shift_rewire: [dict get $names 100]/SCD now on the output of [dict get $names 98]"

write_verilog $::env(SCAN_NETLIST)
