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

# A macro sits on the site grid so that rows beside it stay whole, and on a row edge that is also a
# multiple of the M4 track pitch, so that every pin on its edge has a track through its centre. Rows start
# at the core edge, so the first such edge is 2.16 um up and they repeat every 2.16 um. The y given is
# moved up to that lattice, or down with the last argument.
set ::row_height [expr {round(0.27 * $dbu)}]
set ::m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set ::row_origin [$core yMin]
proc put {inst x y orient {direction up}} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set rows [expr {(round($y * $dbu) - $::row_origin) / double($::row_height)}]
  if {$direction eq "up"} {
    set row [expr {int(ceil($rows - 1e-6))}]
    set step 1
  } else {
    set row [expr {int(floor($rows + 1e-6))}]
    set step -1
  }
  while {(int($::row_origin + $row * $::row_height) % $::m4_pitch) != 0} {
    incr row $step
  }
  set y [expr {($::row_origin + $row * $::row_height) / double($dbu)}]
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
set cache_top [expr {[[$staple_cache(0) getBBox] yMax] / double($dbu)}]
put $momentum_stage $core_lx $cache_top MY
set cache_height [height_of $staple_cache(1)]
set y [expr {$core_uy - $cache_height}]
put $staple_cache(1) [expr {$core_ux - [width_of $staple_cache(1)]}] $y R0 down
