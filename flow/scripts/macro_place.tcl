# fakeram pins all lie on the macro's left edge (M4): R0 faces them west, MY east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# find the memories by role
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach bank {0 1 2 3} {
  set link_bank($bank) [find_macro $block "link_bank_?\\\[?$bank\\M"]
}
set staple_cache(0) [find_macro $block {staple_cache_?\[?0\M}]
set staple_cache(1) [find_macro $block {staple_cache_?\[?1\M}]
set momentum_stage [find_macro $block {momentum}]

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# Snap down to the site grid so that rows beside each macro stay whole.
proc put {inst x y orient} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# link bank cluster
# The banks stand on the south edge, flush with the east edge. LB0 and LB1 face each other across a
# write-back bay, as do LB2 and LB3, and LB1 and LB2 stand back to back.
set bay_width 18.0
set bank_width [width_of $link_bank(0)]
set x [expr {$core_ux - $bank_width}]
put $link_bank(3) $x $core_ly R0
set x [expr {$x - $bay_width - $bank_width}]
put $link_bank(2) $x $core_ly MY
set x [expr {$x - $bank_width}]
put $link_bank(1) $x $core_ly R0
set x [expr {$x - $bay_width - $bank_width}]
put $link_bank(0) $x $core_ly MY

# staple caches and momentum stage
# Cache 0 and the momentum stage stand on the west edge facing east, the momentum stage above, nearer the
# stream ports. Cache 1 stands in the north-east corner over the bank cluster, facing west.
put $staple_cache(0) $core_lx $core_ly MY
put $momentum_stage $core_lx [expr {ceil(($core_ly + [height_of $staple_cache(0)]) / 0.27 - 1e-6) * 0.27}] MY
set cache_height [height_of $staple_cache(1)]
set y [expr {$core_uy - $cache_height}]
put $staple_cache(1) [expr {$core_ux - [width_of $staple_cache(1)]}] $y R0
