# A broken copy of the placed partition for the floorplan check: link bank 0 is lifted off the south
# edge and staple cache 1 is turned so that its pins face the east boundary. The check must fail on both.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  if {[regexp {link_bank_?\[?0\M} $name]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 5 * [$block getDbUnitsPerMicron]}]
  }
  if {[regexp {staple_cache_?\[?1\M} $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
  }
}
source $::env(CHECK_SCRIPT)
