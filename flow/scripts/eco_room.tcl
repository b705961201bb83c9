# ECO room in the write-back bays
# keepouts.tcl holds each region at 40% for global placement, but the detailed placer and the later repairs read
# no partial blockage. The cells that global placement left in a region are marked, and after each later
# legalization every other cell found there is moved out under a temporary hard blockage, with the marked cells
# held in place.
set ::eco_room_density 40

proc eco_room_regions {} {
  set regions {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] == $::eco_room_density} {
      lappend regions $blockage
    }
  }
  if {[llength $regions] != 2} {
    utl::error FLW 390 "[llength $regions] ECO regions at $::eco_room_density%, planned one in each write-back bay"
  }
  return $regions
}

proc eco_room_inside {inst box} {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] || ![$inst isPlaced]} {
    return 0
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}

proc eco_room_report {stage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach region [eco_room_regions] {
    set box [$region getBBox]
    set used 0.0
    foreach inst [$block getInsts] {
      if {[eco_room_inside $inst $box]} {
        set used [expr {$used + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
      }
    }
    set area [expr {double([$box getDX]) * [$box getDY]}]
    utl::info FLW 391 [format "%s: ECO region %.1f %.1f %.1f %.1f %.1f%% full" $stage \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
      [expr {[$box yMax] / $dbu}] [expr {100.0 * $used / $area}]]
  }
}

proc eco_room_mark {} {
  set block [ord::get_db_block]
  set marked 0
  foreach region [eco_room_regions] {
    set box [$region getBBox]
    foreach inst [$block getInsts] {
      if {[eco_room_inside $inst $box] && [odb::dbBoolProperty_find $inst eco_room] eq "NULL"} {
        odb::dbBoolProperty_create $inst eco_room 1
        incr marked
      }
    }
  }
  utl::info FLW 392 "$marked cells marked in the ECO regions"
  eco_room_report "global placement"
}

proc eco_room_clear {stage} {
  set block [ord::get_db_block]
  set held {}
  set intruders {}
  set blockages {}
  foreach region [eco_room_regions] {
    set box [$region getBBox]
    foreach inst [$block getInsts] {
      if {![eco_room_inside $inst $box] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[odb::dbBoolProperty_find $inst eco_room] ne "NULL"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      } else {
        lappend intruders $inst
      }
    }
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  if {[llength $intruders]} {
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  foreach region [eco_room_regions] {
    set box [$region getBBox]
    foreach inst $intruders {
      if {[eco_room_inside $inst $box]} {
        utl::error FLW 393 "[$inst getName] stays in the ECO region after legalization"
      }
    }
  }
  utl::info FLW 394 "$stage: [llength $intruders] cells moved out of the ECO regions"
  eco_room_report $stage
}
