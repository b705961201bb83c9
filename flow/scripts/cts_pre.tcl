# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers. Their
# clock pins are taken off the clock net here and hung on the nearest register leaf after the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}

# The platform's clock wire estimate is an average over all layers, while the tree runs on M5.
set_wire_rc -clock -layer M5

# Long signal nets. The placer's own repairs are reverted (global placement diverged with them kept), and the
# resize step buffers only for slew and capacitance. In run P9 the momentum SRAM's read data then ran 190 um
# unbuffered to the momentum expansion, which placement parasitics put at -26 ps and global routing at
# -313 ps (465 um of route guides, 440 ps of wire on one bit). Nets longer than PRE_CTS_MAX_WIRE um are
# buffered here, before the tree, and the cells legalized.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(PRE_CTS_MAX_WIRE) -verbose
detailed_placement
