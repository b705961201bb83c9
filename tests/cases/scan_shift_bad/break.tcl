# A copy of the partition netlist with one clock gate held shut: its test enable and its enable are tied low,
# so the flops behind it keep their state in shift. The shift simulation must fail on the chains through them.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  puts "no clock gate in $::env(CHECK_DB)"
  exit 1
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L] connect $low
foreach pin {SE ENA} {
  set iterm [$gate findITerm $pin]
  $iterm disconnect
  $iterm connect $low
}
puts "clock gate [$gate getName] held shut"
write_verilog $::env(BAD_NETLIST)
