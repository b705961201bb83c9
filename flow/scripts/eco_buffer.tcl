# Timing ECO on the routed database with buffers, sizing and hold buffers: a trial, which the flow's ECO stage
# does not run (run P15 in runs/). Run P14's extracted database read -368.5 ps at SS: the routes kept the global
# router's detours in the engine, so nets that the repair had buffered on global routes came out longer (a lane
# tag register's output drives 36.4 fF at 479 ps of slew, and most failing endpoints sit behind the register
# file's load selects). The swaps of eco.tcl keep every wire and cannot add a buffer. This round repairs on the
# extracted parasitics, legalizes only the new and resized cells with every other cell locked, takes the wires
# off each net whose pins changed or moved, and routes those nets again from incremental global routes.
# In run P15 the repair reached +10.0 ps (estimated) with 2,640 new or resized cells and 5,869 nets to route
# again, but the detailed route's first pass met 1,296,289 violations at 30% of the partition and 37.9 GB,
# and was stopped. The script now writes the repaired, legalized database ahead of that route
# (5_4_eco_placed.odb); with ECO_PLACE_ONLY=1 it stops there, and the patch is routed with every other wire
# held by eco_patch_prep.tcl, eco_patch_route.tcl, eco_patch_splice.py and eco_patch_finish.tcl (run P17).
# Run with RUN_SCRIPT from ORFS's Makefile, with ECO_SETUP_MARGIN (ps) set.
source $::env(PROJECT_ROOT)/flow/scripts/eco_load.tcl
utl::info FLW 320 "before the ECO"
eco_slack

# cell and net state before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The repair keeps the buffers it finds, so that no net loses a driver that its wires reach. ECO_REPAIRS
# chooses among design (slew and capacitance), setup and hold; all three by default.
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "design setup hold"}]
global_route -start_incremental
if {"design" in $repairs} {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 0
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp -verbose
}
# the hold-buffer cells are freed for the hold repair alone, as the tree stage does (cts_post.tcl)
if {"hold" in $repairs} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}
utl::info FLW 325 "after the repair, with the new nets estimated from placement"
eco_slack

# Only the new and resized cells are legalized; every other cell is locked where it was routed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 321 "[llength $changed] new or resized cells"
if {[dict size $before] > [llength [$block getInsts]]} {
  utl::error FLW 322 "the ECO removed [expr {[dict size $before] - [llength [$block getInsts]]}] cells"
}
source $::env(PROJECT_ROOT)/flow/scripts/eco_legalize.tcl
legalize_changed $block $changed

# nets whose pins changed, or whose cells moved or changed, lose their wires and are routed again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set dirty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before [$inst getName]]} {
        set redo 1
        break
      }
      set was [dict get $before [$inst getName]]
      if {$was ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr dirty $redo
}
utl::info FLW 323 "$moved old cells moved; $dirty nets to route again"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_BUFFER_OUT)] ? $::env(ECO_BUFFER_OUT) : "5_4_eco_placed.odb"}]
# ECO_PLACE_ONLY=1 ends the round here, for a route of the patch in a session of its own (eco_patch_route.tcl)
if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
  utl::info FLW 326 "stopped after the legalized database"
  exit
}

# this route takes the grid's via repair, as the flow's route does
set ::env(ECO_REPAIR_PDN_VIAS) 1
source $::env(PROJECT_ROOT)/flow/scripts/eco_route_args.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 324 "nets are left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source $::env(PROJECT_ROOT)/flow/scripts/net_rename.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
