# -----------------------------------------------------------------------------
# pre_detail_place.tcl  Density guides become soft before legalization
# -----------------------------------------------------------------------------
# The legalizer treats a partial blockage as a full one and then searches far
# for room, so each density guide turns soft once global placement has used it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    $blockage setSoft
  }
}
