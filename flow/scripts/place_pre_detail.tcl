# The detailed placer reads a partial blockage as a full one, which would empty the hold-buffer strips and
# the ECO regions and strand the tap cells inside them. Global placement has kept their density by now, so
# they are made soft here and stay in the database for the floorplan check and for later stages.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

