# ============================================================================
# pdn.tcl  Core mesh on the top metals and SRAM straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
# The SRAM array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 follow-pins under TopMetal1 straps upward and TopMetal2 straps across,
# both over the whole core, macros included.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.00 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros bring VDD!, VDDARRAY! and VSS! upright on Metal4, some only over
# their lower 47 um. A VDD and a VSS strap on Metal5 every 20 um cross all
# of them and reach the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.80 -pitch 20.00 -offset 4.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
