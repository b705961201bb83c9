# Applies the ECO's threshold swaps to the routed database. A swap keeps the cell's place and pins, and the
# wires of every net stay as routed.
# the database that eco.tcl read (ECO_LOAD_DB, as in eco_load.tcl)
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_LOAD_DB)] ? $::env(ECO_LOAD_DB) : "5_route_routed.odb"}]
set block [ord::get_db_block]
set db [ord::get_db]

set swaps [open $::env(RESULTS_DIR)/5_route_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 307 "swap $line names no cell or master"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 308 "swap $line changes the width"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 309 "$open nets have no wires after the swaps"
}
utl::info FLW 306 "applied $count threshold swaps"

source $::env(PROJECT_ROOT)/flow/scripts/net_rename.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
