# ============================================================================
# scan_enable.tcl  Buffer trees on the test controls ahead of design repair
# ============================================================================

# The functional constraints hold scan_en and test_mode at 0, and the timer
# then hides their fanout (over 9,000 scan flops, and 135 loads of test_mode
# in run r10) from repair_design. The cases are lifted in this session only,
# so that both nets get buffer trees like any other. Later stages read the
# constraints again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
