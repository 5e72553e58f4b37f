# ============================================================================
# scan_enable.tcl  Buffer tree on scan_en ahead of design repair
# ============================================================================

# The functional constraints hold scan_en at 0, and the timer then hides its
# fanout of over 9,000 scan flops from repair_design. The case is lifted in
# this session only, so that the net gets a buffer tree like any other. Later
# stages read the constraints again.
unset_case_analysis [get_ports scan_en]
