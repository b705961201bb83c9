# Applies the ECO's threshold swaps to the routed database. A swap keeps the cell's place and pins, and the
# wires of every net stay as routed.
read_db $::env(RESULTS_DIR)/5_route_routed.odb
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

# A net that bears a cell's name makes the written netlist illegal Verilog (run T6: the buffers that
# insert_buffer named and numbered from one base), so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _1
    }
    $net rename $new
    incr renamed
  }
}
utl::info FLW 312 "$renamed nets renamed apart from cells of the same name"
write_db $::env(RESULTS_DIR)/5_route.odb
