# Sizes the partition outline at 52% utilization and 1.4:1 from a synthesized netlist. The area counts every
# cell and macro, and each flop at the size of its scan twin.
read_db $::env(SYNTH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.52
set aspect 1.4
set margin 1.35
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect) / 0.054) * 0.054}]
set height [expr {ceil($width / $aspect / 0.27) * 0.27}]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2" [llength [$block getInsts]] $cell_area $macro_area]
puts [format "export DIE_AREA ?= 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "export CORE_AREA ?= %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
