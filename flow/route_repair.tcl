# ============================================================================
# route_repair.tcl  Antennas and clock chains on the global routes
# ============================================================================

source [file join [file dirname [info script]] cts_clock_groups.tcl]
source [file join [file dirname [info script]] modes.tcl]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in with a margin on the ratio, because detailed routing lengthens
# some nets and every later round of repair costs another detailed route.
# The repair runs first, on the state that the stock stage leaves: in run
# r12 it stopped with EST-0104 after the chain trim, as every incremental
# edit after the trim did. The few short nets that the trim adds are left to
# the antenna repair after detailed routing.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect

# ----------------------------------------------------------------------------
# Delay chains on the global routes
# ----------------------------------------------------------------------------
# The chains were matched on placement estimates, which read the long scan
# nets from the ports up to 1.6 ns apart from the routed design (run r10).
load_mode func global_routing
balance_chains 0.12 route_begin route_refresh

# SRAM clocks lead their registers by 0.3 to 0.8 ns (specification, section
# 11.5). The feeds are picked after the tree (cts_repair.tcl). In run r12
# both edits that followed the chain trim here stopped the stage with
# EST-0104 (inconsistent parasitics state): picking a feed again, at the
# refresh after the first run in which a feed moved, and then a buffer on
# each unbuffered input port, at its start. The feeds are measured again on
# the extracted parasitics of the final database, and the port buffers wait
# for a step that has run clean.

# ----------------------------------------------------------------------------
# Hold in shift and capture
# ----------------------------------------------------------------------------
# Hold in the test modes is repaired after the tree and again on the routed
# design, in sessions of their own (eco.tcl). Here repair_timing stopped with
# EST-0104 after the timer had been cleared for a mode (run r11), since the
# resizer keeps state across sta::clear_sta.

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
