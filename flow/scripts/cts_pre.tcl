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
