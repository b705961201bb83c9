# register file headroom
# REGFILE_REGION is x0,y0,x1,y1 in um and REGFILE_DENSITY the blockage's maximum density in percent. Global
# placement fills the blocked bins to its target density of that share of their area (11 to 16% at 30).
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
