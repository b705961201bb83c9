# With GRT_FRESH_ROUTE = 1 the repair's incremental routes are replaced by a fresh global route of every net.
# It is off: on the partition a fresh route is no steadier than the incremental ones. In run P14 the routes
# that the repair and its placement passes left held clock nets on M2 and M3 below their M4 floor: a leaf net
# of the register tree had 323 um of wire (140 um on M2 and M3) where a fresh route of the same placement took
# 119 um on M4 to M6, and setup at the slow corner read -578.4 ps against -230.0 ps after the fresh route. But
# a second repair on that fresh route (-28.0 ps) with its placement pass and incremental routes read -28.7 ps,
# and a fresh route of that database -537.8 ps (TNS -121.2 ns, 1,352,931 um), its worst net 74.3 fF of wire
# from one register. The congested engine decides where either router sends a few hundred nets.
if {[info exists ::env(GRT_FRESH_ROUTE)] && $::env(GRT_FRESH_ROUTE)} {
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  log_cmd estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
  utl::info FLW 313 [format "after the fresh global route: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

if {[info exists ::env(ECO_ROOM)] && $::env(ECO_ROOM)} {
  source $::env(FLOW_SCRIPTS)/eco_room.tcl
  global_route -start_incremental
  eco_room_clear "global route"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_room.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

# After the repair on global routes: the clock-pin slew on the global routes' parasitics, to judge a clock
# tree before detailed routing.
source [file join [file dirname [info script]] clock_pin_slew.tcl]
report_clock_pin_slew
