# SRAM clock pins onto the register tree
# Only a leaf whose path from core_clk passes no clock gate may take an SRAM, or the memory's clock would
# follow an unrelated enable.
set block [ord::get_db_block]
proc ungated_leaf {inst} {
  for {set level 0} {$level < 64} {incr level} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]] && \
        ![string match {INV*} [[$driver getMaster] getName]] && ![string match {CKINV*} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}
# one SRAM a leaf: two link banks on one leaf read 153 ps of clock slew at their pins (run P9's first tree)
set sram_leaves {}
foreach entry $::sram_clock_pins {
  lassign $entry clock_pin root_net
  lassign [[$clock_pin getInst] getLocation] macro_x macro_y
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match clkbuf* [$inst getName]]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set leaf 0
      foreach load [[$output getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] || [string match DFF* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf || [dict exists $sram_leaves [$inst getName]] || ![ungated_leaf $inst]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $output
      }
    }
  }
  if {$best eq ""} {
    $clock_pin connect $root_net
    utl::warn FLW 140 "no register leaf found for [[$clock_pin getInst] getName], left on the root"
  } else {
    $clock_pin connect [$best getNet]
    dict set sram_leaves [[$best getInst] getName] 1
  }
}

# Long leaves (off unless LONG_LEAF_SPAN is set). Run P8 read up to 218 ps of clock slew at TT on 2,391
# register clock pins (limit 60 ps): leaf nets of the tree, above all those behind the matrix elements' clock
# gates, span up to 45 x 43 um. With LONG_LEAF_SPAN set, every leaf net (the output of a clock gate or of a
# tree buffer) whose registers span more than that many um (half perimeter) is cut by halving its registers
# along the longer side until each group spans at most LEAF_GROUP_SPAN um and holds at most LEAF_GROUP_SINKS
# registers; the leaf's driver keeps the first group, and a copy of it (same cell, same inputs) at each other
# group's centre drives that group. Run P9 tried it at 36 um: every register clock pin then had under 40 ps
# of slew on placement parasitics, but a matrix element's gated root net then fed 25 copies spread over the
# element (103 fF), and global routing read 879 ps of slew and 293 ps of wire at the far copies (hold
# -253 ps). A buffer below each group instead made the cut leaves a buffer later than the rest (setup -29 ps,
# hold -52 ps after repair). Neither is kept. Run P10 built the gated subtrees again at the same depth, with
# leaves of at most six registers on the root's net: the root nets then spanned up to 86 x 66 um and clocked
# their far leaves 330 ps late on global routes. The slew needs the matrix elements' registers placed together.
set long_span [expr {[info exists ::env(LONG_LEAF_SPAN)] ? $::env(LONG_LEAF_SPAN) : 1e9}]
set gated_span [expr {[info exists ::env(LEAF_GROUP_SPAN)] ? $::env(LEAF_GROUP_SPAN) : 24}]
set gated_sinks [expr {[info exists ::env(LEAF_GROUP_SINKS)] ? $::env(LEAF_GROUP_SINKS) : 12}]
set dbu [$block getDbUnitsPerMicron]
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc group_span {group} {
  set xs [lmap pin $group {lindex $pin 1}]
  set ys [lmap pin $group {lindex $pin 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_group {group span sinks} {
  if {[llength $group] <= 1 || ([group_span $group] <= $span && [llength $group] <= $sinks)} {
    return [list $group]
  }
  set xs [lmap pin $group {lindex $pin 1}]
  set ys [lmap pin $group {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $span $sinks] \
    [split_group [lrange $sorted $half end] $span $sinks]]
}
set core [$block getCoreArea]
set split_nets 0
set leaf_buffers 0
set leaf_drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend leaf_drivers [list $inst [$inst findITerm GCLK]]
  } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
    lappend leaf_drivers [list $inst [$inst findITerm Y]]
  }
}
foreach entry $leaf_drivers {
  lassign $entry driver output
  if {$output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set group {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend group [list $iterm {*}[pin_xy $iterm]]
    }
  }
  if {[llength $group] == 0 || [group_span $group] <= $long_span * $dbu} continue
  set groups [split_group $group [expr {$gated_span * $dbu}] $gated_sinks]
  if {[llength $groups] <= 1} continue
  incr split_nets
  set master [$driver getMaster]
  set index 0
  foreach part [lrange $groups 1 end] {
    incr index
    set name "[string map {/ _ [ _ ] _} [$driver getName]]_copy$index"
    set copy [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    set xs [lmap pin $part {lindex $pin 1}]
    set ys [lmap pin $part {lindex $pin 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      }
    }
    foreach pin $part {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $leaf
    incr leaf_buffers
  }
}
global_connect
utl::info FLW 150 "$split_nets clock leaf nets cut, with $leaf_buffers copies of their drivers"

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup

# Every used SRAM input needs about five buffers of hold at the fast corner, more than the resizer's stock
# limit allows. The platform bars the hold-buffer cells (*xp*), so they are freed for this step alone.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
