# Cell density map of a saved database, for reading where a layout is crowded.
#   DENSITY_DB      the database (.odb) to read
#   DENSITY_REGION  x0 y0 x1 y1 in um (default: the whole core)
#   DENSITY_BIN     bin side in um (default 10)
# For each bin whose centre lies in the region it prints the standard-cell area as a share of the bin, the
# signal pins on those cells, and the cells named as the resizer and the clock tree name their insertions
# (buffer prefixes below), placed by each cell's centre. A row is printed from the lowest y up.
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {[info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0}]
if {[info exists ::env(DENSITY_REGION)]} {
  lassign $::env(DENSITY_REGION) x0 y0 x1 y1
} else {
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
}
set inserted {^(rebuffer|split|wire|hold|load_slew|max_length|clone|clkbuf|clkload|delaybuf|input|output)}

array set area {}
array set pins {}
array set added {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} {
    continue
  }
  incr cells
  set key "[expr {int(($cx - $x0) / $bin)}],[expr {int(($cy - $y0) / $bin)}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
    set pins($key) 0
    set added($key) 0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr pins($key)
    }
  }
  if {[regexp $inserted [$inst getName]]} {
    incr added($key)
  }
}
if {$cells == 0} {
  utl::error FLW 380 "no standard cell lies in the region $x0 $y0 $x1 $y1"
}

set columns [expr {int(ceil(($x1 - $x0) / $bin))}]
set rows [expr {int(ceil(($y1 - $y0) / $bin))}]
puts "density map of $::env(DENSITY_DB): bins of $bin um from ($x0, $y0); each bin: cell area %/signal pins/inserted cells"
set header "     y \\ x"
for {set i 0} {$i < $columns} {incr i} {
  append header [format " %14.1f" [expr {$x0 + $i * $bin}]]
}
puts $header
for {set j 0} {$j < $rows} {incr j} {
  set line [format "%10.1f" [expr {$y0 + $j * $bin}]]
  for {set i 0} {$i < $columns} {incr i} {
    set key "$i,$j"
    if {[info exists area($key)]} {
      append line [format " %4.0f%%/%4d/%4d" [expr {100.0 * $area($key) / ($bin * $bin)}] $pins($key) $added($key)]
    } else {
      append line [format " %14s" "-"]
    }
  }
  puts $line
}
