# A broken copy of the final partition for the floorplan check: the first ECO region is filled with buffers
# to 60% of its area beyond what it holds. The check must fail on that region.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set region ""
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 40} {
    set region [$blockage getBBox]
    break
  }
}
set area [expr {double([$region getDX]) * [$region getDY]}]
set count [expr {int(0.6 * $area / ([$master getWidth] * double([$master getHeight])))}]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $master eco_room_fill_$i]
  $inst setLocation [expr {[$region xMin] + ($i * 397) % ([$region getDX] - [$master getWidth])}] \
    [expr {[$region yMin] + ($i * 131) % ([$region getDY] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}
source $::env(CHECK_SCRIPT)
