# A broken copy of the placed top for the floorplan check: u_partition_6 is turned back to R0, so its pin
# edge faces away from the spine, u_partition_3 is moved 5 um east, which widens its channel past 12 um,
# ahb_hsel is moved to the east edge, and a scan flop of the register slave is put back to its plain flop
# with its chain closed around it, as the scan swap leaves a flop that has no scan twin. The check must fail
# on all four.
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

set flop ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_ahb_slave.cfg_grid* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
    }
  }
  if {$flop ne ""} break
}
set name [$flop getName]
regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size flavour
set nets {}
foreach pin {CLK D QN SI} {
  dict set nets $pin [[$flop findITerm $pin] getNet]
}
foreach iterm [[dict get $nets QN] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect [dict get $nets SI]
  }
}
lassign [$flop getLocation] x y
odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$flavour] $name]
foreach pin {CLK D QN} {
  [$plain findITerm $pin] connect [dict get $nets $pin]
}
$plain setLocation $x $y
$plain setPlacementStatus PLACED
puts "break: $name is a plain flop, off its chain"

source $::env(CHECK_SCRIPT)
