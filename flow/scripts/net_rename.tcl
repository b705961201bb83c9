# Sourced by the ECO scripts with $block set to the design block.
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
