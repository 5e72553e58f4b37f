# ============================================================================
# clock_late_sinks.tcl  An SRAM on a register leaf, a register delayed
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# First SRAM by name and a register that launches into it, found back
# through buffers and hold cells from its input pins
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set macro [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]

set register NULL
foreach iterm [$macro getITerms] {
  if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set register $inst
      break
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$register ne "NULL"} break
}
if {$register eq "NULL"} {
  error "clock_late_sinks: no register launches into [$macro getName]"
}
set register_clock [$register findITerm CLK]
set leaf [$register_clock getNet]

# SRAM clock pins on the register's leaf net
foreach iterm [$macro getITerms] {
  if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    $iterm connect $leaf
  }
}

# Register behind twelve small buffers
set buffer_master [$db findMaster sg13g2_buf_1]
set previous $leaf
$register_clock disconnect
for {set i 0} {$i < 12} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master case_delay_$i]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block case_delay_net_$i]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  set previous $net
}
$register_clock connect $previous
global_connect

puts "clock_late_sinks: macro [string map {\\ {}} [$macro getName]]"
puts "clock_late_sinks: register [string map {\\ {}} [$register getName]]"
