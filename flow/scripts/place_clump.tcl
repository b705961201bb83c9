# Registers behind one clock gate are placed together before the timing-driven global placement.
#
# A matrix element's 48 registers hang on one clock gate. Placed by their data alone they spread over up to
# 86 x 66 um (runs P9 and P10), and no clock tree of the depth of the rest reaches them with the sharp edges
# that the 60 ps clock slew limit asks for: a leaf of 14 registers over 47 x 31 um read 241.6 ps at TT, and
# subtrees built again under each gate left root nets that clocked far leaves 330 ps late. This hook runs a
# quick global placement without timing, takes the centre of each gate's registers from it, sets the
# registers there in a compact block (two per row, staggered, every other register width left free for
# their input and output logic), and holds them FIRM while the flow's timing-driven global placement places
# everything else around them. place_pre_detail.tcl frees them again before legalisation.
#
# CLUMP_MAX_REGISTERS: largest gated group that is placed together (default 64); larger groups are
# clustered by the clock tree builder itself.
# The hook is sourced inside a procedure: its shared state lives in a namespace of its own.
namespace eval ::place_clump {
  proc run {} {
    variable taken
    variable row_spans
    variable row_orient
    variable x0
    variable y0
    variable site_width
    variable row_height
    variable flop_sites
    set block [ord::get_db_block]
    set max_group [expr {[info exists ::env(CLUMP_MAX_REGISTERS)] ? $::env(CLUMP_MAX_REGISTERS) : 64}]

    # gated groups: each clock gate's output net with its register clock pins
    set groups {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm GCLK] getNet]
      if {$net eq "NULL"} continue
      set flops {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[[$sink getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $sink
        }
      }
      if {[llength $flops] >= 2 && [llength $flops] <= $max_group} {
        lappend groups [list [$inst getName] $flops]
      }
    }
    if {[llength $groups] == 0} {
      utl::error FLW 330 "place_clump: no clock gate drives between 2 and $max_group registers"
    }
    puts "place_clump: [llength $groups] gated groups of 2 to $max_group registers"

    # quick placement that gives each group its centre
    log_cmd global_placement -density [place_density_with_lb_addon] \
      -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

    # row grid
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    array set row_spans {}
    array set row_orient {}
    foreach row $rows {
      set origin [$row getOrigin]
      set r [expr {([lindex $origin 1] - $y0) / $row_height}]
      set s [expr {([lindex $origin 0] - $x0) / $site_width}]
      lappend row_spans($r) [list $s [expr {$s + [$row getSiteCount]}]]
      set row_orient($r) [$row getOrient]
    }

    # occupied site spans a row: fixed cells (taps) and placement blockages
    array set taken {}
    proc take {r s0 s1} {
      variable taken
      lappend taken($r) [list $s0 $s1]
    }
    proc box_take {box} {
      variable x0
      variable y0
      variable site_width
      variable row_height
      set r0 [expr {int(floor(double([$box yMin] - $y0) / $row_height))}]
      set r1 [expr {int(ceil(double([$box yMax] - $y0) / $row_height))}]
      set s0 [expr {int(floor(double([$box xMin] - $x0) / $site_width))}]
      set s1 [expr {int(ceil(double([$box xMax] - $x0) / $site_width))}]
      for {set r $r0} {$r < $r1} {incr r} {
        take $r $s0 $s1
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        box_take [$inst getBBox]
      }
    }
    foreach blockage [$block getBlockages] {
      box_take [$blockage getBBox]
    }

    set flop_sites [expr {[[[lindex [lindex [lindex $groups 0] 1] 0] getMaster] getWidth] / $site_width}]
    # a slot is free when it lies inside a row and clear of every taken span; a register of another group keeps
    # one register width away, so that groups do not interleave
    proc slot_free {r s width} {
      variable row_spans
      variable taken
      if {![info exists row_spans($r)]} {
        return 0
      }
      set inside 0
      foreach span $row_spans($r) {
        if {$s >= [lindex $span 0] && $s + $width <= [lindex $span 1]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
      if {[info exists taken($r)]} {
        foreach span $taken($r) {
          if {$s < [lindex $span 1] && $s + $width > [lindex $span 0]} {
            return 0
          }
        }
      }
      return 1
    }

    # candidate offsets from a group's centre, nearest first: two rows and ten sites apart, up to 40 um
    set reach_rows [expr {int(40000.0 * [$block getDbUnitsPerMicron] / 1000 / $row_height)}]
    set reach_sites [expr {int(40000.0 * [$block getDbUnitsPerMicron] / 1000 / $site_width)}]
    set offsets {}
    for {set dr -$reach_rows} {$dr <= $reach_rows} {incr dr 2} {
      for {set ds -$reach_sites} {$ds <= $reach_sites} {incr ds 10} {
        set d [expr {hypot($dr * $row_height, $ds * $site_width)}]
        lappend offsets [list $d $dr $ds]
      }
    }
    set offsets [lsort -real -index 0 $offsets]

    # the block of a group: two slots a row, staggered by one register width; a slot blocked by a tap slides
    # along its row by up to half a register
    proc block_slots {r0 s0 count} {
      variable flop_sites
      set slots {}
      set half [expr {$flop_sites / 2}]
      for {set k 0} {$k < $count} {incr k} {
        set r [expr {$r0 + $k / 2}]
        set s [expr {$s0 + ($k % 2) * 2 * $flop_sites + (($k / 2) % 2) * $flop_sites}]
        set found 0
        foreach shift [list 0 -2 2 -4 4 -6 6 -8 8 -10 10 -$half $half] {
          if {[slot_free $r [expr {$s + $shift}] $flop_sites]} {
            lappend slots [list $r [expr {$s + $shift}]]
            set found 1
            break
          }
        }
        if {!$found} {
          return {}
        }
      }
      return $slots
    }

    # larger groups first
    set groups [lsort -decreasing -command {apply {{a b} {
      expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
    }}} $groups]
    set moved 0
    set worst_distance 0.0
    set sum_distance 0.0
    set spread_before 0.0
    foreach group $groups {
      lassign $group gate flops
      set count [llength $flops]
      set sx 0.0
      set sy 0.0
      set xmin 1e18
      set xmax -1e18
      set ymin 1e18
      set ymax -1e18
      foreach flop $flops {
        set box [$flop getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sx [expr {$sx + $cx}]
        set sy [expr {$sy + $cy}]
        set xmin [expr {min($xmin, $cx)}]
        set xmax [expr {max($xmax, $cx)}]
        set ymin [expr {min($ymin, $cy)}]
        set ymax [expr {max($ymax, $cy)}]
      }
      set spread_before [expr {max($spread_before, ($xmax - $xmin) + ($ymax - $ymin))}]
      set rows_needed [expr {($count + 1) / 2}]
      # lower left corner of the block that centres it on the group
      set r_centre [expr {int(round(($sy / $count - $y0) / $row_height - $rows_needed / 2.0))}]
      set s_centre [expr {int(round(($sx / $count - $x0) / $site_width - 2.0 * $flop_sites))}]
      set slots {}
      foreach offset $offsets {
        lassign $offset d dr ds
        set slots [block_slots [expr {$r_centre + $dr}] [expr {$s_centre + $ds}] $count]
        if {[llength $slots] == $count} {
          break
        }
      }
      if {[llength $slots] != $count} {
        utl::error FLW 331 "place_clump: no room within 40 um for the $count registers of $gate"
      }
      set sum_distance [expr {$sum_distance + $d}]
      set worst_distance [expr {max($worst_distance, $d)}]
      # registers in the order of their height, so that each keeps to its part of the block
      set order {}
      foreach flop $flops {
        set box [$flop getBBox]
        lappend order [list [expr {[$box yMin] * 1.0}] $flop]
      }
      set order [lsort -real -index 0 $order]
      foreach slot $slots item $order {
        lassign $slot r s
        set flop [lindex $item 1]
        $flop setOrient $row_orient($r)
        $flop setLocation [expr {$x0 + $s * $site_width}] [expr {$y0 + $r * $row_height}]
        $flop setPlacementStatus FIRM
        take $r [expr {$s - $flop_sites}] [expr {$s + 2 * $flop_sites}]
        incr moved
      }
    }
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "place_clump: %d registers of %d gated groups placed together and held; widest group before %.1f um\
      (half perimeter); block moved from its group's centre by %.2f um on average, %.2f um at most" \
      $moved [llength $groups] [expr {$spread_before / $unit}] \
      [expr {$sum_distance / [llength $groups] / $unit}] [expr {$worst_distance / $unit}]]
  }
}
place_clump::run
