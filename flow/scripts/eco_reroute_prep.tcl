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
if {![grt::have_routes]} {
  utl::error FLW 352 "the global router finds no routes in the guides"
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
