# ============================================================================
# route_antennas.tcl  Antenna diodes on the global route
# ============================================================================

# Diodes go in with a margin on the ratio, because detailed routing lengthens
# some nets and every later round of repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
