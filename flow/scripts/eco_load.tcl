# Shared start of the ECO scripts: the routed database, the port budgets from the built tree, and parasitics
# extracted from the routed wires for every corner. Leaves $block set to the design block. ECO_LOAD_DB names
# the routed database in the results folder (default 5_route_routed.odb, the route stage's); a script that sets
# eco_db itself reads that one. With eco_estimated set to 1, the database is an ECO's, whose changed nets have no
# wires: every net is estimated from placement, and the extraction from before the ECO stands for the others.
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists eco_db]} {
  set eco_db [expr {[info exists ::env(ECO_LOAD_DB)] ? $::env(ECO_LOAD_DB) : "5_route_routed.odb"}]
}
load_design $eco_db 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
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
