# A broken copy of the placed top for the floorplan check: u_partition_6 is turned back to R0, so its pin
# edge faces away from the spine, u_partition_3 is moved 5 um east, which widens its channel past 12 um,
# and ahb_hsel is moved to the east edge. The check must fail on all three.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set inst [$block findInst u_partition_6]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y

set inst [$block findInst u_partition_3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * $dbu}] $y

set die [$block getDieArea]
set pin [lindex [[$block findBTerm ahb_hsel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [$box yMin]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

source $::env(CHECK_SCRIPT)
