# core_clk trunk and H-tree
# The trunk runs from the core_clk pin up the centre channel to the middle of the spine, where an H-tree
# splits to the four partition columns. Each column node drives the clock pins of its two partitions. For
# each column a tap buffer drives the spine registers nearest to it, and a gate tap drives the clock inputs
# of the column's clock gates. The tree builder then sees only the four tap nets, the gated nets and
# fabric_clk, so it leaves the trunk, the H-tree and the gate taps as built here.
# The flow sources hooks inside a procedure, so what the procedures below share is declared global.
global block dbu repeater_master site_width row_height core repeater_spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tree_master [$db findMaster BUFx12_ASAP7_75t_SL]
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# The trunk and H-tree repeat with SLVT BUFx12f buffers at most 125 um apart, which put the partition pins
# at 330 ps at the slow corner before the tree (placement parasitics, M5 wires), against 339 to 345 ps at 85
# to 115 um and 366 ps at 250 um. INVx13 pairs every 70 um gave 421 ps with the earlier taps, and BUFx16f
# and BUFx24 were slower.
set repeater_spacing 125.0

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the instances of a list of pins (dbu)
proc centroid {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# place a tree cell centred on x y (dbu), on the row grid
proc tree_buffer {name master x y input_net} {
  global block site_width row_height core
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Buffers along a path of points (dbu), evenly spaced and at most repeater_spacing apart, the last one at the
# end of the path. Returns the net that the last one drives.
proc tree_path {name points input_net} {
  global dbu repeater_spacing repeater_master
  set length 0
  set segments {}
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $step]
    incr length $step
  }
  set count [expr {max(1, int(ceil($length / ($repeater_spacing * $dbu))))}]
  set net $input_net
  for {set stage 1} {$stage <= $count} {incr stage} {
    set distance [expr {$length * $stage / double($count)}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 step
      if {$distance <= $step || $segment eq [lindex $segments end]} {
        set fraction [expr {$step ? min(1.0, $distance / double($step)) : 0.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        break
      }
      set distance [expr {$distance - $step}]
    }
    set suffix [expr {$stage == $count ? "" : "_$stage"}]
    set net [tree_buffer $name$suffix $repeater_master $x $y $net]
  }
  return $net
}

# clock pin and partitions
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [centre_of [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] pin_x pin_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gfi_partition"} continue
  regexp {u_partition_(\d+)$} [$inst getName] -> index
  set partition($index) $inst
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  set partition_pin($index) [list $x $y]
}
set spine_ly [[$partition(0) getBBox] yMax]
set spine_uy [[$partition(4) getBBox] yMin]
set centre_y [expr {($spine_ly + $spine_uy) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set column_x($column) [lindex $partition_pin($column) 0]
}

# Behind a clock gate a net gets a tree only when it is listed, so the gates' outputs join the list. The
# tree builder cannot find a listed name with escaped brackets, so these nets are renamed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set name clock_gated_[llength $gated_nets]
  [$output getNet] rename $name
  lappend gated_nets $name

  # The tree builder clones a gate whose registers lie in two groups far apart, and then leaves the clone's
  # registers without a tree, since the clone's net is not listed. Such a gate is split here, at the widest
  # gap of over 50 um between its registers in x, into two gates whose nets are both listed.
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set gap 0
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set step [expr {[lindex $loads $i 0] - [lindex $loads [expr {$i - 1}] 0]}]
    if {$step > $gap} {
      set gap $step
      set split $i
    }
  }
  if {$gap > 50 * $dbu} {
    set far [lmap load [lrange $loads $split end] {lindex $load 1}]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_far]
    foreach pin {CLK ENA SE} {
      [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set name clock_gated_[llength $gated_nets]
    set twin_net [odb::dbNet_create $block $name]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    lassign [centroid $far] x y
    $twin setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $twin setPlacementStatus PLACED
    lappend gated_nets $name
    set loads [lrange $loads 0 [expr {$split - 1}]]
  }

  # each gate at the centre of its registers
  lassign [centroid [lmap load $loads {lindex $load 1}]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
utl::info FLW 231 "[llength $gated_nets] clock gate outputs get trees of their own"

# Every other load of core_clk is a spine register or a clock gate, and joins the tap or the gate tap of
# its nearest column.
set spine_sinks {0 {} 1 {} 2 {} 3 {}}
set gate_sinks {0 {} 1 {} 2 {} 3 {}}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "gfi_partition"} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - $column_x($column)) < abs($x - $column_x($nearest))} {
      set nearest $column
    }
  }
  if {[string match ICG* [$master getName]]} {
    dict lappend gate_sinks $nearest $iterm
  } else {
    dict lappend spine_sinks $nearest $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# trunk up the centre channel
set root_y [expr {[$core yMin] + 2 * $row_height}]
set root_net [tree_buffer clock_root $tree_master $pin_x $root_y $clock_net]
set centre_net [tree_path clock_trunk [list $pin_x $root_y $pin_x $centre_y] $root_net]

# H-tree over the spine
# The taps of a half hang on a buffer of their own beside the half node, so that their long wires do not
# load the column path, and are delayed to the partitions in clock_balance.tcl. Each tap sits at the centre
# of its registers.
set ::clock_tap_nets {}
foreach half {west east} columns {{0 1} {2 3}} {
  set half_x [expr {($column_x([lindex $columns 0]) + $column_x([lindex $columns 1])) / 2}]
  set half_net [tree_path clock_$half [list $pin_x $centre_y $half_x $centre_y] $centre_net]
  foreach column $columns {
    set column_net [tree_path clock_column_$column [list $half_x $centre_y $column_x($column) $centre_y] $half_net]
    foreach index [list $column [expr {$column + 4}]] {
      [$partition($index) findITerm core_clk] connect $column_net
    }
  }
  set taps_net [tree_buffer clock_${half}_taps $tree_master $half_x [expr {$centre_y + 4 * $row_height}] $half_net]
  foreach column $columns {
    set sinks [dict get $spine_sinks $column]
    if {[llength $sinks] == 0} continue
    lassign [centroid $sinks] x y
    set tap_net [tree_buffer clock_spine_$column $tree_master $x $y $taps_net]
    foreach iterm $sinks {
      $iterm connect $tap_net
    }
    lappend ::clock_tap_nets [$tap_net getName]
  }
}

# gate taps
# A gate, its gate tap and its own tree take longer than a partition's tree, so each gate tap is fed by a
# repeater path of its own from the end of the trunk, along the spine to the centre of its gates.
foreach column {0 1 2 3} {
  set gates [dict get $gate_sinks $column]
  if {[llength $gates] == 0} continue
  lassign [centroid $gates] x y
  set gate_net [tree_path clock_gate_$column [list $pin_x $centre_y $x $centre_y $x $y] $centre_net]
  foreach iterm $gates {
    $iterm connect $gate_net
  }
}
utl::info FLW 230 [format "core_clk tree: root at x = %.3f um, spine centre at y = %.3f um, taps %s, gate taps %s" \
  [expr {$pin_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
  [join [lmap {column sinks} $spine_sinks {llength $sinks}] /] [join [lmap {column sinks} $gate_sinks {llength $sinks}] /]]

# The tree builder takes only the spine taps, the gated nets and fabric_clk, and its estimate of clock wires
# is that of M5, on which the trees run, not the platform's average over all layers.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [concat $::clock_tap_nets $gated_nets [[[$block findBTerm fabric_clk] getNet] getName]]]
set_wire_rc -clock -layer M5

# The stock report after the tree shows slack from before the balancing and repairs of cts_post.tcl and
# takes minutes here, so it is skipped and cts_post.tcl reports instead.
set ::env(SKIP_REPORT_METRICS) 1
