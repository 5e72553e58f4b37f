# ============================================================================
# release_channels.tcl  Channel density limits off before legalization
# ============================================================================

# The legalizer treats a partial blockage as a full one and would empty the
# pin channels of their capture registers, so the limits that shaped global
# placement are removed here. The hard halo blockages stay.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
