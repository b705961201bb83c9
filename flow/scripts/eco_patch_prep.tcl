# First session of the patch route (eco_patch_route.tcl): from the ECO's legalized database
# (5_4_eco_placed.odb, written by eco_buffer.tcl), list the nets that lost their wires, write their
# incremental global-route guides and the whole design as DEF.
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]

set nets [open $::env(RESULTS_DIR)/5_5_patch_nets.txt w]
set guides [open $::env(RESULTS_DIR)/5_5_patch.guide w]
set count 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  puts $nets [$net getName]
  incr count
  set boxes [$net getGuides]
  if {[llength $boxes] == 0} {
    incr unguided
    continue
  }
  puts $guides [$net getName]
  puts $guides "("
  foreach guide $boxes {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $guides ")"
}
close $nets
close $guides
utl::info FLW 333 "$count nets to route, $unguided of them without guides"
if {$unguided} {
  utl::error FLW 334 "patch nets without global-route guides"
}
write_def $::env(RESULTS_DIR)/5_5_patch_in.def
