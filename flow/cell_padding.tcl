# ============================================================================
# cell_padding.tcl  Free sites beside clock buffers and clock gates
# ============================================================================

# The tree builder stacked twenty 16x buffers of the die table's lane clock
# gates into 30 x 75 um in run r09, and detailed routing left most of its 54
# violations there. Those cells keep two free sites on each side in every
# legalization from the tree on.
set_placement_padding -masters {sg13g2_buf_16 sg13g2_slgcp_1} -left 2 -right 2
