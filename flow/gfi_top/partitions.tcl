# Spine stage k serves partitions k and k+4, so they stand in column k, facing each other across the
# spine. The lower row keeps R0 with its pin edge north, the upper row is mirrored (MX).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_uy [$core yMax]

# placement grid
# Partition origins sit on whole sites and on the M5 track pitch, so that the partition pins, all on M5,
# land on top-level tracks in both orientations.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitchX]
proc gcd {a b} {
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  return $a
}
set step [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]
proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gfi_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 201 "expected 8 gfi_partition instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

set west_column [expr {round($::env(TOP_WEST_COLUMN) * $dbu)}]
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]
set spine [expr {round($::env(TOP_SPINE_HEIGHT) * $dbu)}]
set column_x0 [snap_up [expr {$core_lx + $west_column}] $step]
set column_pitch [snap_up [expr {$width + $channel}] $step]
set lower_y [snap_up $core_ly $row_height]
set upper_y [expr {$lower_y + $height + [snap_up $spine $row_height]}]
if {$upper_y + $height > $core_uy} {
  utl::error FLW 202 "upper row ends at [expr {($upper_y + $height) / double($dbu)}] um, beyond the core"
}

foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {u_partition_(\d+)$} $name -> index] || $index > 7} {
    utl::error FLW 203 "partition instance $name has no index 0 to 7"
  }
  set column [expr {$index % 4}]
  set x [expr {$column_x0 + $column * $column_pitch}]
  if {$index < 4} {
    set y $lower_y
    set orient R0
  } else {
    set y $upper_y
    set orient MX
  }
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
utl::info FLW 204 [format "partitions at x = %.3f + k * %.3f um, rows at y = %.3f and %.3f um, channel %.3f um" \
  [expr {$column_x0 / double($dbu)}] [expr {$column_pitch / double($dbu)}] [expr {$lower_y / double($dbu)}] \
  [expr {$upper_y / double($dbu)}] [expr {($column_pitch - $width) / double($dbu)}]]
