# A copy of the partition with every third LVT standard cell swapped for its SLVT twin, which puts the share
# near a third. The SLVT check must fail on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [string match TAPCELL* $name]} continue
  if {[incr count] % 3 != 0} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
source $::env(CHECK_SCRIPT)
