# ============================================================================
# sdc_missing_port.sdc  Output delay on a port the design lacks
# ============================================================================

set_output_delay -clock clk -max 3.0 [get_ports pix_tkeep]
