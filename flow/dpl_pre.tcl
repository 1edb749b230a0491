# The channel blockages only hold back global placement. The legalizer treats
# a partial blockage as a hard one and cannot move the cells that global
# placement left in a channel out of it, so the blockages become soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    $blockage setSoft
  }
}
