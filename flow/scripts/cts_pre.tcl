# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers. Their
# clock pins are taken off the clock net here and hung on the nearest register leaf after the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}

# clock gate copies
# A matrix element's 48 registers hang on one clock gate and are placed by their data, over up to 86 x 66 um.
# Cut below the built tree, such a leaf either runs long (run P9: 241.6 ps of clock slew at TT against 60) or
# hangs its pieces on a long root net (runs P9 and P10: up to 879 ps of slew and 330 ps of late clock on
# global routes), and placing each element's registers together crowded the register file's read wiring
# past what global routing could resolve (run P12). Here, before the tree, each gate whose registers span
# more than GATE_GROUP_SPAN um (half perimeter) or number more than GATE_GROUP_SINKS is copied once for each
# further group of its registers, cut by halving along the longer side, and each copy is placed at its
# group's centre with the gate's own clock, enable and test enable. The tree builder then reaches every copy.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_span [expr {$::env(GATE_GROUP_SPAN) * $dbu}]
set group_sinks $::env(GATE_GROUP_SINKS)
proc group_span {group} {
  set xs [lmap pin $group {lindex $pin 1}]
  set ys [lmap pin $group {lindex $pin 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc group_centre {group} {
  set xs [lmap pin $group {lindex $pin 1}]
  set ys [lmap pin $group {lindex $pin 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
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
# an instance at the centre of a group of clock pins, inside the core; legalized with the rest below
proc place_at_centre {inst group core} {
  set master [$inst getMaster]
  lassign [group_centre $group] x y
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copied_gates 0
set gate_copies 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set group {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend group [list $iterm $x $y]
    }
  }
  set groups [split_group $group $group_span $group_sinks]
  if {[llength $groups] <= 1} continue
  incr copied_gates
  set master [$gate getMaster]
  # The gate keeps the group nearest to it and moves to that group's centre; each other group gets a copy.
  # Keeping the first group of the cut, with the gate where the placer had put it, left a register 84 um from
  # its gate, alone on that net, at 499 ps of clock slew (run P23's global routes).
  lassign [$gate getLocation] gate_x gate_y
  set kept 0
  set kept_distance 1e30
  set index 0
  foreach part $groups {
    lassign [group_centre $part] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $kept_distance} {
      set kept $index
      set kept_distance $distance
    }
    incr index
  }
  place_at_centre $gate [lindex $groups $kept] $core
  set index 0
  foreach part [lreplace $groups $kept $kept] {
    incr index
    set name "[string map {/ _ \\\[ _ \\\] _ [ _ ] _} [$gate getName]]_copy$index"
    set copy [odb::dbInst_create $block $master $name]
    set clock [odb::dbNet_create $block "${name}_gclk"]
    $clock setSigType CLOCK
    place_at_centre $copy $part $core
    $copy setPlacementStatus PLACED
    foreach input {CLK ENA SE} {
      [$copy findITerm $input] connect [[$gate findITerm $input] getNet]
    }
    foreach pin $part {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $clock
    }
    [$copy findITerm GCLK] connect $clock
    incr gate_copies
  }
}
global_connect
utl::info FLW 170 "$copied_gates clock gates copied, $gate_copies copies in all"

# The platform's clock wire estimate is an average over all layers, while the tree runs on M5.
set_wire_rc -clock -layer M5

# Long signal nets. The placer's own repairs are reverted (global placement diverged with them kept), and the
# resize step buffers only for slew and capacitance. In run P9 the momentum SRAM's read data then ran 190 um
# unbuffered to the momentum expansion, which placement parasitics put at -26 ps and global routing at
# -313 ps (465 um of route guides, 440 ps of wire on one bit). Nets longer than PRE_CTS_MAX_WIRE um are
# buffered here, before the tree, and the cells legalized.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(PRE_CTS_MAX_WIRE) -verbose
detailed_placement
