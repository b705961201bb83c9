# The repair's incremental routes are replaced by a fresh global route of every net. In run P14 the routes
# that the repair and its placement passes left held clock nets on M2 and M3 below their M4 floor and far
# round their loads: a leaf net of the register tree had 323 um of wire (140 um on M2 and M3) where a fresh
# route of the same placement took 119 um on M4 to M6, its leaf buffer's stage read 285 ps instead of 50 ps,
# and the stage read setup -578.4 ps and hold -153.1 ps against -230.0 ps and +8.2 ps after the fresh route.
# Detailed routing follows the guides that this route writes.
if {![info exists ::env(GRT_FRESH_ROUTE)] || $::env(GRT_FRESH_ROUTE)} {
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  log_cmd estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
  utl::info FLW 313 [format "after the fresh global route: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# After the repair on global routes: the clock-pin slew on the global routes' parasitics, to judge a clock
# tree before detailed routing.
source [file join [file dirname [info script]] clock_pin_slew.tcl]
report_clock_pin_slew
