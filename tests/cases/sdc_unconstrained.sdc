# ============================================================================
# sdc_unconstrained.sdc  Pixel valid output without an output delay
# ============================================================================

unset_output_delay -clock clk [get_ports pix_tvalid]
