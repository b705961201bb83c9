# openroad session run by make slvt_share; CHECK_DB names the database of one level, unless one is open already
proc fail {message} {
  puts "slvt_share: FAIL: $message"
  exit 1
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}] not found"
}
set limit 25.0
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]

# Hardened partitions count at their own level, and taps, fill and decap cells carry no logic.
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    fail "cell [$inst getName] of master $name has no threshold flavour"
  }
  dict incr counts $flavour
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$cells == 0} {
  fail "no standard cells in $::env(CHECK_DB)"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt_share: %s: %d standard cells, %d LVT, %d SLVT, %d RVT, SLVT %.1f%%" [$block getName] $cells \
  [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share]
if {$share > $limit} {
  fail [format "%s: SLVT is %.1f%% of the standard cells, at most %.0f%%" [$block getName] $share $limit]
}
