# Chains are stitched by location once the cells have places. The scan flops are cut into equal vertical
# strips, one chain a strip. A chain runs south down the west half of its strip and back north up the east
# half, so that both of its ends lie near the north edge, where the scan ports are.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 120 "$count scan flops for $chains chains"
}

proc scan_net {block flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set middle [expr {($first + $last + 1) / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $flops $first [expr {$middle - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $flops $middle $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach flop [concat $down $up] {
    set inst [lindex $flop 2]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [scan_net $block $inst]
  }

  # the RTL ties each scan output low until the chain replaces the tie
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}
utl::info FLW 121 "stitched $count scan flops into $chains chains"
