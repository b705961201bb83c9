# Top ECO on a legalized ECO database: a repeater for the registers that hang far from their driver on a
# mid-level net of the clock tree. In run T13 the worst clock slew (131 ps at TT against 60 ps) was at the
# sequencer stage's reset register u_sequencer_stages.g_column[1].rst_n, whose clock pin sits on
# clknet_1_1_0_clock_spine_0_clock (a BUFx8 driving 14 leaf buffers near it) about 135 um from the driver.
# For each clock net that drives clock buffers and register clock pins together, the register pins farther
# than ECO_REPEATER_DIST (um) from the driver are moved behind one repeater (ECO_REPEATER_CELL) at their
# centroid. Input ECO_LOAD_DB (an ECO database, read with estimates for its changed nets), output
# ECO_REPEATER_OUT (default 5_4_eco_repeater.odb). The repeater clocks its registers later, so their captures
# lose hold: eco_hold_delay.tcl runs after this script.
set eco_estimated 1
source $::env(PROJECT_ROOT)/flow/scripts/eco_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_legalize.tcl
set dist [ord::microns_to_dbu $::env(ECO_REPEATER_DIST)]
utl::info FLW 370 "before the clock repeater ECO"
eco_slack

proc sta_pin_name {iterm} {
  return [string map {"\\" ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
proc clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]}]
}
# a standard-cell register or latch; the partitions' clock pins stay where the tree put them
proc register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {[string match *DFF* $name] || [string match SDF* $name] || [string match DLL* $name] || [string match DHL* $name]}]
}
proc pin_slew {name} {
  # the property is in the user's time unit (ps)
  return [format %.1f [get_property [get_pins $name] slew_max]]
}

set plan {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[clock_buffer [$iterm getInst]]} {
      incr buffers
    } elseif {[register [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "NULL" || $buffers == 0 || [llength $registers] == 0} {
    continue
  }
  set dbox [$driver getBBox]
  set far {}
  foreach iterm $registers {
    set box [$iterm getBBox]
    set d [expr {abs([$box xCenter] - [$dbox xCenter]) + abs([$box yCenter] - [$dbox yCenter])}]
    if {$d > $dist} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    lappend plan [list $net $far]
  }
}

remove_fillers
global_route -start_incremental
set count 0
foreach item $plan {
  lassign $item net far
  set x 0
  set y 0
  set pins {}
  foreach iterm $far {
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
    lappend pins [sta_pin_name $iterm]
  }
  set loc [list [ord::dbu_to_microns [expr {$x / [llength $far]}]] [ord::dbu_to_microns [expr {$y / [llength $far]}]]]
  set slews [lmap pin $pins {pin_slew $pin}]
  utl::info FLW 371 "[$net getName]: [llength $far] register clock pins beyond the distance ($pins; slew at SS $slews ps), repeater at $loc"
  insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins [get_pins $pins] -location $loc \
    -buffer_name eco_clock_repeater_$count -net_name eco_clock_repeater_${count}_net
  lappend plan_pins $pins
  incr count
}
set added [legalize_inserted $block eco_clock_repeater_*]
utl::info FLW 372 "[llength $added] clock repeaters on [llength $plan] nets"
utl::info FLW 373 "after the clock repeater ECO, the new nets estimated from placement"
if {$count > 0} {
  foreach pins $plan_pins {
    utl::info FLW 374 "slew at SS after: [lmap pin $pins {pin_slew $pin}] ps"
  }
}
eco_slack
write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_REPEATER_OUT)] ? $::env(ECO_REPEATER_OUT) : "5_4_eco_repeater.odb"}]
