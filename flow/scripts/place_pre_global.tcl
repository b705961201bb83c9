# Register file headroom for global placement (run P23, not yet in the flow's settings): a partial placement
# blockage over the register file's crowded bins, given to the flow as PRE_GLOBAL_PLACE_TCL.
#   REGFILE_REGION   x0,y0,x1,y1 in um
#   REGFILE_DENSITY  the blockage's maximum density, in percent
# After P14's tree stage the bins of x 50-110, y 125-150 um held 91 to 98% cell area, against 37 to 47% after
# global placement: the resize step and the tree stage add about as much again there (clock gate copies and
# their trees, long-wire buffers, hold cells). The global placer keeps REGFILE_DENSITY percent of each blocked
# bin's area free, so at 30 the bins held 11 to 16% after global placement and 24 to 50% after the tree stage.
# The detailed placer makes every partial blockage soft (place_pre_detail.tcl), so later cells may use them.
foreach name {REGFILE_REGION REGFILE_DENSITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 385 "place_pre_global.tcl needs $name"
  }
}
set region [split $::env(REGFILE_REGION) ,]
if {[llength $region] != 4} {
  utl::error FLW 386 "REGFILE_REGION is x0,y0,x1,y1 in um, not $::env(REGFILE_REGION)"
}
create_blockage -region $region -max_density $::env(REGFILE_DENSITY)
utl::info FLW 384 "register file region $::env(REGFILE_REGION) at $::env(REGFILE_DENSITY)%"
