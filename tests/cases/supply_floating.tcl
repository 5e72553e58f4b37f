# ============================================================================
# supply_floating.tcl  A buffer added after the grid, supply pins left open
# ============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
odb::dbInst_create $block $master case_buffer
