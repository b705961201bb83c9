# Shared start of the ECO scripts: the routed database, the port budgets from the built tree, and parasitics
# extracted from the routed wires for every corner. Leaves $block set to the design block. ECO_LOAD_DB names
# the routed database in the results folder (default 5_route_routed.odb, the route stage's); a script that sets
# eco_db itself reads that one. With eco_estimated (or ECO_ESTIMATED) set to 1, the database is an ECO's, whose
# changed nets have no wires: every net is estimated from placement, and the extraction from before the ECO
# stands for the others. ECO_ESTIMATED=grt: see below.
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists eco_db]} {
  set eco_db [expr {[info exists ::env(ECO_LOAD_DB)] ? $::env(ECO_LOAD_DB) : "5_route_routed.odb"}]
}
# ECO_SDC names another mode's constraints in the results folder, read in place of the flow's (for a hold
# analysis in that mode); the flow's SDC is then not read.
set ::clock_tree_built 1
if {[info exists ::env(ECO_SDC)]} {
  load_design $eco_db $::env(ECO_SDC)
} else {
  load_design $eco_db 5_route.sdc
  source $::env(FLOW_SDC_FILE)
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The flow's stages set the dont-use list themselves, and load_design does not. Without it the repairs of runs
# P17 and P19 took the platform's barred cells: 122 HB1xp67 as wire buffers, 13 as slew buffers, and xp67
# clones (seen in P18's and P19's databases).
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {![info exists eco_estimated] && [info exists ::env(ECO_ESTIMATED)]} {
  set eco_estimated $::env(ECO_ESTIMATED)
}
# With eco_estimated (or ECO_ESTIMATED) set to grt, the database carries global-route guides and no wires (a
# fresh global route, run P19): every net is estimated from its global routes, and no extraction is read.
if {[info exists eco_estimated] && $eco_estimated eq "grt"} {
  if {![grt::have_routes]} {
    utl::error FLW 354 "ECO_ESTIMATED=grt, but $eco_db has no global routes"
  }
  estimate_parasitics -global_routing
} else {
  if {[info exists eco_estimated] && $eco_estimated} {
    estimate_parasitics -placement
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_pre_eco.spef
  }
}

# worst setup and hold slack and setup TNS, as each ECO script reports them before and after its changes
proc eco_slack {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
