# Hold repair puts about five buffers on each used SRAM input once the tree is built, so a strip beside every
# macro pin edge is held at low density during placement. A second, separate region in each write-back bay,
# beside the write-data registers, is held for the rounding ECO.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_halo $::env(MACRO_ROWS_HALO_X)
set hold_strip 4.0
set hold_density 30
set eco_density 40

# hold-buffer strips
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  # R0 keeps the pins on the west edge, MY turns them east
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$ux + $row_halo}] $ly [expr {$ux + $row_halo + $hold_strip}] $uy]
  } else {
    set strip [list [expr {$lx - $row_halo - $hold_strip}] $ly [expr {$lx - $row_halo}] $uy]
  }
  create_blockage -region $strip -max_density $hold_density
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list $lx $ly $ux $uy [$inst getOrient]]
  }
}

# ECO regions
# Each bay lies between a bank facing east (MY) and the next bank facing west (R0). The region takes the
# middle of the bay over the write-data rows of the bank pins.
set banks [lsort -real -index 0 $banks]
foreach west $banks east [lrange $banks 1 end] {
  if {$east eq "" || [lindex $west 4] ne "MY" || [lindex $east 4] ne "R0"} continue
  set lx [expr {[lindex $west 2] + $row_halo + $hold_strip}]
  set ux [expr {[lindex $east 0] - $row_halo - $hold_strip}]
  set ly [expr {[lindex $west 1] + 39.0}]
  set uy [expr {[lindex $west 1] + 76.0}]
  create_blockage -region [list $lx $ly $ux $uy] -max_density $eco_density
  utl::info FLW 130 "ECO region [format {%.2f %.2f %.2f %.2f} $lx $ly $ux $uy] at $eco_density%"
}
