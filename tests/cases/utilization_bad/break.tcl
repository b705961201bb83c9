# A copy of the partition with one standard cell moved onto the first macro. The utilization check must
# refuse the figure, since that cell's area lies outside the free core.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set macro ""
set cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$macro eq "" && [$master isBlock]} {
    set macro $inst
  } elseif {$cell eq "" && ![$master isBlock] && ![$master isFiller] && [string match *x1_ASAP7* [$master getName]]} {
    set cell $inst
  }
}
set box [$macro getBBox]
$cell setPlacementStatus PLACED
$cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "moved [$cell getName] onto [$macro getName]"
source $::env(CHECK_SCRIPT)
