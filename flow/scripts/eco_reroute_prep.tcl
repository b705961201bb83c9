# Prepares an ECO database for a detailed route of the whole partition (run P18): every signal net loses its
# wires and keeps its global-route guides, and the result is written as 5_1_grt.odb, so that the flow's own
# detailed-route stage (with its antenna repair), fill stage and final stage follow. A patch route beside
# held wires (eco_patch_route.tcl) and the ECO's own route of the changed nets both met thousands of
# violations a patch net in this partition (runs P15 and P17); a route from the guides met none at the end
# (run P14). Input ECO_REROUTE_IN (default 5_4_eco_hold.odb).
source $::env(SCRIPTS_DIR)/load.tcl
set in [expr {[info exists ::env(ECO_REROUTE_IN)] ? $::env(ECO_REROUTE_IN) : "5_4_eco_hold.odb"}]
load_design $in 5_route.sdc
set block [ord::get_db_block]
set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
utl::info FLW 350 "$destroyed nets lost their wires"
if {[llength $unguided] > 0} {
  utl::error FLW 351 "[llength $unguided] nets have no guide, first [lrange $unguided 0 9]"
}
# With ECO_REROUTE_FRESH = 1 the guides are replaced by a fresh global route of every net on the ECO's
# placement, with the flow's global-route arguments and ECO_GRT_ARGS after them (run P19). P18's route from
# the kept guides met three times the violations of P14's route from fresh guides, and those guides' ECO nets
# came from incremental routes beside the old wires.
if {[info exists ::env(ECO_REROUTE_FRESH)] && $::env(ECO_REROUTE_FRESH)} {
  source $::env(FASTROUTE_TCL)
  # ECO_GRT_TCL: a script of further layer or region adjustments, sourced ahead of the fresh route
  if {[info exists ::env(ECO_GRT_TCL)] && $::env(ECO_GRT_TCL) ne ""} {
    source $::env(ECO_GRT_TCL)
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set extra [expr {[info exists ::env(ECO_GRT_ARGS)] ? $::env(ECO_GRT_ARGS) : ""}]
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fresh.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$extra
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
  utl::info FLW 353 [format "after the fresh global route: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}
if {![grt::have_routes]} {
  utl::error FLW 352 "the global router finds no routes in the guides"
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
