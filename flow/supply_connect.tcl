# ============================================================================
# supply_connect.tcl  Supply pins of cells added after the grid
# ============================================================================

# The grid's global connections join only the cells that exist when it is
# built. Port buffers and repair buffers come later and would keep floating
# supply pins until the final report, so they are joined after each stage
# that adds cells.
global_connect
