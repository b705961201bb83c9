# Top ECO on the routed database: clock delay ahead of the clock gates whose enable misses setup (useful skew).
# In run T13 the output nodes' main clock gates of the stream distribution missed setup on their enables by up
# to 67.3 ps at SS: the enable comes from a partition's stream_out_valid across the die, while clock_balance.tcl
# clocks each gate about 195 ps before the partitions' registers, so that its registers are clocked with them.
# Delay ahead of a gate's clock pin moves its registers too: their own launches lose it (setup) and their
# captures lose it (hold); the enable's hold loses it as well. This script gives each failing gate the delay
# that its enable needs, capped by its enable's hold and its registers' launch setup, as a chain of the clock
# balance's delay cell. The hold that its registers' captures lose is left to eco_hold_delay.tcl, which runs
# next on the legalized database that this script writes (5_4_eco_placed.odb).
# ECO_SKEW_TARGET (ps): the enable's setup slack to reach; ECO_SKEW_KEEP (ps): the slack that the enable's hold
# and the registers' launches keep; ECO_SKEW_CELL and ECO_SKEW_CELL_SLOW (ps): the delay cell and its delay in
# a chain at the slow corner.
source $::env(PROJECT_ROOT)/flow/scripts/eco_load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_legalize.tcl
utl::info FLW 360 "before the clock gate ECO"
eco_slack
set target [expr {$::env(ECO_SKEW_TARGET) * 1e-12}]
set keep [expr {$::env(ECO_SKEW_KEEP) * 1e-12}]
set cell_slow [expr {$::env(ECO_SKEW_CELL_SLOW) * 1e-12}]

# the timer's name of a database cell: the database escapes the brackets of generated names
proc sta_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}
# registers below a clock gate, through the clock buffers of its tree
proc clock_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        set sinks [concat $sinks [clock_sinks $cell]]
      } else {
        lappend sinks [sta_name $cell]
      }
    }
  }
  return $sinks
}
proc worst_slack {paths} {
  set worst 1.0
  foreach path $paths {
    set worst [expr {min($worst, [$path slack])}]
  }
  return $worst
}
proc ps {time} {
  return [format %.1f [expr {$time * 1e12}]]
}

set plan {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sta_gate [get_cells [sta_name $gate]]
  set enable [get_pins -of_objects $sta_gate -filter "lib_pin_name == ENA"]
  set setup [sta::time_ui_sta [get_property $enable slack_max]]
  if {$setup >= $target} {
    continue
  }
  set hold [sta::time_ui_sta [get_property $enable slack_min]]
  set registers [get_cells [clock_sinks $gate]]
  set launch [worst_slack [find_timing_paths -from $registers -path_delay max -group_path_count 1]]
  set need [expr {$target - $setup}]
  set room [expr {min($hold, $launch) - $keep}]
  set delay [expr {min($need, $room)}]
  set copies [expr {int(ceil($delay / $cell_slow))}]
  utl::info FLW 361 "[get_full_name $sta_gate]: enable setup [ps $setup] ps, hold [ps $hold] ps; [llength $registers] registers, launch setup [ps $launch] ps; $copies delay cells"
  if {$copies > 0} {
    lappend plan [list $gate $copies]
  }
}

# the routed database has its fill cells, which leave the legalizer no room
remove_fillers
global_route -start_incremental
set count 0
foreach item $plan {
  lassign $item gate copies
  set clock [$gate findITerm CLK]
  set pin [get_pins [sta_name $gate]/CLK]
  set bbox [$clock getBBox]
  set loc [list [ord::dbu_to_microns [$bbox xCenter]] [ord::dbu_to_microns [$bbox yCenter]]]
  for {set c 0} {$c < $copies} {incr c} {
    set name eco_skew_$count
    insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $loc -buffer_name $name -net_name ${name}_net
    incr count
  }
}
set added [legalize_inserted $block eco_skew_*]
utl::info FLW 362 "[llength $added] delay cells ahead of [llength $plan] clock gates"
utl::info FLW 363 "after the clock gate ECO, the new nets estimated from placement"
foreach item $plan {
  set gate [lindex $item 0]
  set sta_gate [get_cells [sta_name $gate]]
  set enable [get_pins -of_objects $sta_gate -filter "lib_pin_name == ENA"]
  set registers [get_cells [clock_sinks $gate]]
  set capture [worst_slack [find_timing_paths -to $registers -path_delay min -group_path_count 1]]
  utl::info FLW 364 "[get_full_name $sta_gate]: enable setup [get_property $enable slack_max] ps, hold [get_property $enable slack_min] ps; registers' capture hold [ps $capture] ps"
}
eco_slack
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
