# The detailed placer reads a partial blockage as a full one, which would empty the hold-buffer strips and
# the ECO regions and strand the tap cells inside them. Global placement has kept their density by now, so
# they are made soft here and stay in the database for the floorplan check and for later stages.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# Registers that place_clump.tcl held FIRM through global placement are legalised with the rest.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "place_pre_detail: $freed registers held by place_clump.tcl freed for legalisation"
