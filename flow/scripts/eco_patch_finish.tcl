# Last session of the patch route (eco_patch_route.tcl): read the spliced DEF (eco_patch_splice.py) as the
# routed database, make the partial placement blockages soft again as the flow wrote them, place the fill
# cells and connect supplies, and write 5_route.odb for the final stage. Fails if a net is left without wires.
source $::env(PROJECT_ROOT)/flow/scripts/eco_patch_lefs.tcl
read_def $::env(RESULTS_DIR)/5_5_patch_out.def
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
    utl::warn FLW 336 "net [$net getName] has no wires"
  }
}
if {$open > 0} {
  utl::error FLW 337 "$open nets have no wires after the patch route"
}

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
source $::env(PROJECT_ROOT)/flow/scripts/net_rename.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
