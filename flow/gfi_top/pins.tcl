# Stream, AHB-Lite, fabric clock and reset pins enter on the west edge and the scan pins on the east edge,
# level with the spine. core_clk enters from the south at the centre channel, below the spine centre
# where the clock tree starts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]

# spine and centre channel from the placed partitions
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gfi_partition"} continue
  regexp {u_partition_(\d+)$} [$inst getName] -> index
  set box($index) [$inst getBBox]
}
set spine_ly [$box(1) yMax]
set spine_uy [$box(5) yMin]
set channel_centre [expr {([$box(1) xMax] + [$box(2) xMin]) / 2}]

proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# nearest track of a layer's grid, in the direction that the layer runs across
proc on_track {block layer value} {
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Pins alternate between M4 and M6 and spread over the height of the spine, so that their wires run
# straight into it. Spread wider, the west pins beside the partitions overflowed the west column.
proc place_edge {block low high names x} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set pitch [expr {double($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [expr {$index % 2 ? "M6" : "M4"}]]
    set y [on_track $block $layer [expr {$high - ($index + 0.5) * $pitch}]]
    set width [expr {[$layer getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer [$layer getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list 0.24 $width] -force_to_die_boundary
    incr index
  }
}

# west edge, north to south
set west {}
foreach pattern {ahb_* fabric_clk fabric_rst_n stream_in_* stream_out_* core_rst_n} {
  lappend west {*}[port_bits $block $pattern]
}
place_edge $block $spine_ly $spine_uy $west [$die xMin]

# east edge, north to south
# Chains of the upper row come first, then the top's own chains and controls, then the lower row.
set east {}
foreach partition {7 6 5 4} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set bit [expr {8 + 16 * $partition + $chain}]
    lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend east scan_enable test_mode
foreach partition {3 2 1 0} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set bit [expr {8 + 16 * $partition + $chain}]
    lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
place_edge $block $spine_ly $spine_uy $east [$die xMax]

# clock
set clock_x [on_track $block $m5 $channel_centre]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$clock_x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

set placed [expr {[llength $west] + [llength $east] + 1}]
set ports [llength [port_bits $block *]]
if {$placed != $ports} {
  utl::error FLW 211 "pin plan covers $placed of $ports ports"
}
utl::info FLW 212 [format "%d pins west, %d east, core_clk south at x = %.3f um" [llength $west] [llength $east] \
  [expr {$clock_x / double($dbu)}]]
