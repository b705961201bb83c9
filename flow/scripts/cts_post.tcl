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

source $::env(FLOW_SCRIPTS)/eco_room.tcl
eco_room_clear "clock tree"
