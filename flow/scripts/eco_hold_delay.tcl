# Hold ECO on a legalized ECO database, ahead of a detailed route of the whole partition (run P18). The
# buffering ECO (eco_buffer.tcl, run P17) left hold misses on the momentum SRAM's write data, where the
# register file's branch and the setup-critical branch from the control meet in one AO21: a hold buffer at the
# SRAM pin, where repair_timing puts it, costs setup as much as it gives. This round walks each failing hold
# path back from its endpoint and puts a delay cell ahead of the first cell input whose own setup slack at
# the slow corner can carry it, so that only the failing branch is delayed.
# Parasitics: the routed extraction before the ECO for nets that kept their wires, placement estimates for
# the rest (the new and changed nets). Input ECO_HOLD_IN (default 5_4_eco_placed.odb), output
# 5_4_eco_hold.odb. ECO_HOLD_TARGET (ps): the hold slack to reach at the fast corner; ECO_HOLD_SETUP (ps): the
# setup slack that a pin must keep after the delay; ECO_HOLD_CELL: the delay cell, the one that the flow's hold
# repair already uses in this partition. ECO_HOLD_OUT names the output (default 5_4_eco_hold.odb).
# Another mode's hold misses are mended in two sessions: one with that mode's constraints (ECO_SDC, see
# eco_load.tcl) and ECO_HOLD_PATHS_OUT writes its failing paths (slack and cell inputs) and stops; one with the
# functional constraints and ECO_HOLD_PATHS_IN adds those paths to its first round, so that every delay cell is
# placed where the functional setup slack can carry it.
set eco_db [expr {[info exists ::env(ECO_HOLD_IN)] ? $::env(ECO_HOLD_IN) : "5_4_eco_placed.odb"}]
set eco_estimated 1
source $::env(PROJECT_ROOT)/flow/scripts/eco_load.tcl
set target [expr {$::env(ECO_HOLD_TARGET) * 1e-12}]
set setup_keep [expr {$::env(ECO_HOLD_SETUP) * 1e-12}]
# the cell is found once in each corner's library
set cell $::env(ECO_HOLD_CELL)
if {[llength [get_lib_cells $cell]] == 0} {
  utl::error FLW 340 "ECO_HOLD_CELL $cell is in no library"
}
utl::info FLW 341 "before the hold ECO"
eco_slack

# ECO_HOLD_CELL_FAST and ECO_HOLD_CELL_SLOW (ps): the delay cell's delay on a light load at each corner; one
# cell on the fast corner's hold path costs its slow delay on the setup side
set cell_slow [expr {$::env(ECO_HOLD_CELL_SLOW) * 1e-12}]
set cell_fast [expr {$::env(ECO_HOLD_CELL_FAST) * 1e-12}]
set rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 4}]
set added 0
set unfixed {}
global_route -start_incremental
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui $target] -sort_by_slack]
  utl::info FLW 342 "round $round: [llength $ends] endpoints under the hold target"
  if {[llength $ends] == 0 && $round == 1 && [info exists ::env(ECO_HOLD_PATHS_OUT)]} {
    close [open $::env(ECO_HOLD_PATHS_OUT) w]
    utl::info FLW 347 "0 failing paths written to $::env(ECO_HOLD_PATHS_OUT)"
    exit
  }
  if {[llength $ends] == 0} {
    break
  }
  # The paths' pins are read out first: a setup query invalidates the paths. A path lists its pins from the
  # endpoint back through the launching register to the clock source; the walk stops at the register's clock
  # pin, and keeps the cell inputs.
  set failing {}
  foreach end $ends {
    set names {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_register_clock]} {
        break
      }
      # a path that starts at an input port lists the port as an input too; a delay cell goes on a cell's pin
      if {[get_property $pin direction] eq "input" && [llength [get_ports -quiet [get_full_name $pin]]] == 0} {
        lappend names $pin
      }
    }
    lappend failing [list [$end slack] $names]
  }
  if {$round == 1 && [info exists ::env(ECO_HOLD_PATHS_OUT)]} {
    set handle [open $::env(ECO_HOLD_PATHS_OUT) w]
    foreach item $failing {
      lassign $item slack names
      set line [list $slack]
      foreach pin $names {
        lappend line [get_full_name $pin]
      }
      puts $handle $line
    }
    close $handle
    utl::info FLW 347 "[llength $failing] failing paths written to $::env(ECO_HOLD_PATHS_OUT)"
    exit
  }
  if {$round == 1 && [info exists ::env(ECO_HOLD_PATHS_IN)]} {
    set handle [open $::env(ECO_HOLD_PATHS_IN)]
    set read 0
    while {[gets $handle line] >= 0} {
      set names {}
      foreach name [lrange $line 1 end] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          utl::error FLW 348 "pin $name of $::env(ECO_HOLD_PATHS_IN) is not in the design"
        }
        lappend names $pin
      }
      lappend failing [list [lindex $line 0] $names]
      incr read
    }
    close $handle
    utl::info FLW 349 "$read failing paths of another mode read from $::env(ECO_HOLD_PATHS_IN)"
  }
  set chosen [dict create]
  foreach item $failing {
    lassign $item slack names
    set need [expr {$target - $slack}]
    set copies [expr {int(ceil($need / $cell_fast))}]
    set found ""
    # back along the path from the endpoint; a macro's pin is passed over, since a delay cell there drives the
    # pin's load and wire (run P18's first trial: 130 ps at the slow corner ahead of an SRAM's write data)
    foreach pin $names {
      if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        continue
      }
      set smax [get_property $pin slack_max]
      if {![string is double -strict $smax]} {
        set smax 1e3
      }
      set smax [sta::time_ui_sta $smax]
      if {$smax - $copies * $cell_slow >= $setup_keep} {
        set found $pin
        break
      }
    }
    set name [get_full_name [lindex $names 0]]
    if {$found eq ""} {
      lappend unfixed $name
      utl::warn FLW 343 "$name: hold [format %.1f [expr {$slack * 1e12}]] ps, no pin on its path can carry [format %.1f [expr {$copies * $cell_slow * 1e12}]] ps of setup"
      continue
    }
    if {[dict exists $chosen $found] && [dict get $chosen $found] >= $copies} {
      continue
    }
    dict set chosen $found $copies
    utl::info FLW 344 "$name: hold [format %.1f [expr {$slack * 1e12}]] ps, $copies cell(s) ahead of [get_full_name $found] (setup [format %.1f [expr {$smax * 1e12}]] ps)"
  }
  dict for {pin copies} $chosen {
    # at the pin itself (an SRAM's pins lie on its edge, far from its origin), legalized below
    set bbox [[sta::sta_to_db_pin $pin] getBBox]
    set loc [list [ord::dbu_to_microns [$bbox xCenter]] [ord::dbu_to_microns [$bbox yCenter]]]
    for {set c 0} {$c < $copies} {incr c} {
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location $loc \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
}
utl::info FLW 345 "$added delay cells added; [llength [lsort -unique $unfixed]] endpoints left to the next layout"
eco_slack
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end

# legalize the new cells alone, every other cell locked where it was
set changed {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    lappend changed $inst
  }
}
source $::env(PROJECT_ROOT)/flow/scripts/eco_legalize.tcl
legalize_changed $block $changed
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_pre_eco.spef
}
utl::info FLW 346 "after the legalization, the new nets estimated from placement"
eco_slack
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_HOLD_OUT)] ? $::env(ECO_HOLD_OUT) : "5_4_eco_hold.odb"}]
