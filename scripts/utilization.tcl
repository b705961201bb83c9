# openroad session run by make utilization; CHECK_DB names the partition database, unless one is open already
proc fail {message} {
  puts "utilization: FAIL: $message"
  exit 1
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}] not found"
}
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "the database has no core area"
}

proc clip {box limit} {
  lassign $box lx ly ux uy
  lassign $limit clx cly cux cuy
  return [list [expr {max($lx, $clx)}] [expr {max($ly, $cly)}] [expr {min($ux, $cux)}] [expr {min($uy, $cuy)}]]
}

proc overlap {a b} {
  lassign [clip $a $b] lx ly ux uy
  return [expr {$ux > $lx && $uy > $ly ? double($ux - $lx) * ($uy - $ly) : 0.0}]
}

# area of a union of rectangles, on the grid of their own edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$ux <= $lx || $uy <= $ly} continue
    lappend xs $lx $ux
    lappend ys $ly $uy
  }
  set xs [lsort -unique -integer $xs]
  set ys [lsort -unique -integer $ys]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set cx [expr {($x0 + $x1) / 2.0}]
      set cy [expr {($y0 + $y1) / 2.0}]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$cx > $lx && $cx < $ux && $cy > $ly && $cy < $uy} {
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# macros and hard placement blockages
# Partial blockages only cap the density of a region, so their area stays available.
set taken {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_box]
    incr macros
  }
}
set hard 0
set partial 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || ($density > 0 && $density < 100)} {
    incr partial
    continue
  }
  set box [$blockage getBBox]
  lappend taken [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $core_box]
  incr hard
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - [union_area $taken]}]

# standard cells, without fill
# Taps count, since they hold row sites, and fill and decap cells do not, since they only fill what is left.
set cell_area 0.0
set cells 0
set misplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set outside [expr {$area - [overlap $cell_box $core_box]}]
  foreach other $taken {
    set outside [expr {$outside + [overlap $cell_box $other]}]
  }
  if {$outside > 0} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "[$inst getName] ([$master getName]) lies outside the free core area"
    }
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(CHECK_DB)"
}
if {$misplaced} {
  fail "$misplaced standard cells lie on macros, hard blockages or outside the core, so the figure is void"
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: core %.1f um2, %d macros and %d hard blockages leave %.1f um2 (%d partial blockages counted as free)" \
  [expr {$core_area / $dbu / $dbu}] $macros $hard [expr {$free_area / $dbu / $dbu}] $partial]
puts [format "utilization: %d standard cells, %.1f um2, %.1f%% of the free core" $cells \
  [expr {$cell_area / $dbu / $dbu}] $utilization]
if {$utilization > 100.0} {
  fail [format "standard cells take %.1f%% of the free core" $utilization]
}
