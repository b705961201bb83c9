# Run from make check-top-floorplan, with CHECK_DB (a placed gfi_top .odb) and FLOW_CONFIG (the top's
# config.mk) set.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}
proc note {message} {
  puts "ok: $message"
}
proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / $dbu}]
}

# flow settings
set config {}
set handle [open $::env(FLOW_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set config $name [string trim $value]
  }
}
close $handle
set root [file dirname [file dirname [file dirname [file normalize $::env(FLOW_CONFIG)]]]]
set handle [open $root/signoff/gfi_top.limits.toml]
set limits [read $handle]
close $handle
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach name {die core} box [list $die $core] key {DIE_AREA CORE_AREA} {
  set actual [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach a $actual b [dict get $config $key] {
    if {abs($a - $b) > 0.001} {
      fail "$name area $actual differs from $key [dict get $config $key]"
      break
    }
  }
}
note [format "outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# partitions
# Partition k stands in the lower row in column k and partition k+4 above it, mirrored, so the two face
# each other across the spine.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gfi_partition"} continue
  if {![regexp {^u_partition_([0-7])$} [$inst getName] -> index]} {
    fail "partition instance [$inst getName] has no index 0 to 7"
    continue
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  fail "found [dict size $partitions] of 8 partitions"
}
set tech [ord::get_db_tech]
set site [[lindex [$block getRows] 0] getSite]
set m5_pitch [[$tech findLayer M5] getPitchX]
dict for {index inst} $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set planned [expr {$index < 4 ? "R0" : "MX"}]
  if {$orient ne $planned} {
    fail "$name is $orient, its row needs $planned so that its pin edge faces the spine"
  }
  if {![$inst isFixed]} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % [$site getWidth] || [$box xMin] % $m5_pitch} {
    fail [format "%s at x = %.3f um is off the site grid or the M5 tracks" $name [um [$box xMin]]]
  }
  if {([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail [format "%s at y = %.3f um is off the row grid" $name [um [$box yMin]]]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
}

dict for {index inst} $partitions {
  lappend placements "[$inst getName] [$inst getOrient]"
}
if {[dict size $partitions]} {
  note "partitions [join $placements {, }]"
}

# rows, columns and channels
set channel_limit 12.0
if {[dict size $partitions] == 8} {
  for {set column 0} {$column < 4} {incr column} {
    set lower [[dict get $partitions $column] getBBox]
    set upper [[dict get $partitions [expr {$column + 4}]] getBBox]
    if {[$lower xMin] != [$upper xMin]} {
      fail "u_partition_$column and u_partition_[expr {$column + 4}] do not share column $column"
    }
    if {[$lower yMax] >= [$upper yMin]} {
      fail "u_partition_$column does not stand below u_partition_[expr {$column + 4}]"
    }
    lappend lower_boxes $lower
    lappend upper_boxes $upper
  }
  foreach row {lower upper} boxes [list $lower_boxes $upper_boxes] {
    set bottoms [lsort -unique [lmap box $boxes {$box yMin}]]
    if {[llength $bottoms] != 1} {
      fail "the $row row is not level"
    }
    for {set column 1} {$column < 4} {incr column} {
      set gap [um [expr {[[lindex $boxes $column] xMin] - [[lindex $boxes [expr {$column - 1}]] xMax]}]]
      if {$gap <= 0.0 || $gap > $channel_limit} {
        fail [format "channel west of column %d in the %s row is %.3f um wide, planned at most %.0f" \
          $column $row $gap $channel_limit]
      }
      lappend channels $gap
    }
  }
  if {[tcl::mathfunc::max {*}$channels] <= $channel_limit && [tcl::mathfunc::min {*}$channels] > 0.0} {
    note [format "channels %.3f to %.3f um" [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
  }

  set spine_ly [[lindex $lower_boxes 0] yMax]
  set spine_uy [[lindex $upper_boxes 0] yMin]
  set spine [um [expr {$spine_uy - $spine_ly}]]
  if {$spine < 80.0 || $spine > 95.0} {
    fail [format "spine %.2f um tall, planned about 85" $spine]
  } else {
    note [format "spine %.2f um tall" $spine]
  }
  set west_column [um [expr {[[lindex $lower_boxes 0] xMin] - [$core xMin]}]]
  if {$west_column < 15.0 || $west_column > 25.0} {
    fail [format "west column %.2f um wide, planned about 20" $west_column]
  } else {
    note [format "west column %.2f um wide" $west_column]
  }
  # The core holds the array with the west column, at most 25 um of east column and 2 um above and below.
  set east_column [um [expr {[$core xMax] - [[lindex $lower_boxes 3] xMax]}]]
  set south_margin [um [expr {[[lindex $lower_boxes 0] yMin] - [$core yMin]}]]
  set north_margin [um [expr {[$core yMax] - [[lindex $upper_boxes 0] yMax]}]]
  if {$east_column < 0.0 || $east_column > 25.0 || $south_margin > 2.0 || $north_margin > 2.0} {
    fail [format "core leaves %.2f um east, %.2f um south and %.2f um north of the partitions" \
      $east_column $south_margin $north_margin]
  } else {
    note [format "east column %.2f um wide" $east_column]
  }
  set centre_lx [[lindex $lower_boxes 1] xMax]
  set centre_ux [[lindex $lower_boxes 2] xMin]
}

# pin sides
# Every port is placed. Stream, AHB-Lite, fabric clock and reset pins are on the west edge, core_clk on
# the south edge inside the centre channel, scan and test pins on the east edge.
set sides {
  stream_* west ahb_* west fabric_clk west core_rst_n west fabric_rst_n west
  core_clk south scan_* east test_mode east
}
set counts {west 0 south 0 east 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set planned ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    fail "pin $name has no planned edge"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side ""
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {$side ne $planned} {
    fail "pin $name on the [expr {$side eq "" ? "inside" : $side}] edge, planned $planned"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "pin $name on $layer, outside the signal layers M2 to M7"
  }
  if {$name eq "core_clk" && [info exists centre_lx] && ([$box xMin] < $centre_lx || [$box xMax] > $centre_ux)} {
    fail [format "core_clk at x = %.3f um, outside the centre channel" [um [$box xMin]]]
  }
  dict incr counts $side
}
note "pins west [dict get $counts west], south [dict get $counts south], east [dict get $counts east]"

# routing layers
# Signals use M2 to the top layer of the limits, and the layers above carry only the supply.
if {[dict get $config MIN_ROUTING_LAYER] ne "M2" || [dict get $config MAX_ROUTING_LAYER] ne $top_layer} {
  fail "signal layers [dict get $config MIN_ROUTING_LAYER] to [dict get $config MAX_ROUTING_LAYER], planned M2 to $top_layer"
} else {
  note "signal layers M2 to $top_layer"
}
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} {
      fail "net [$net getName] routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
# The top's own straps run on the top signal layer, over the partitions, and on every layer above it up
# to the supply layer of the limits.
set strap_layers {}
for {set level $top_routing} {$level <= [[$tech findLayer $top_supply_layer] getRoutingLevel]} {incr level} {
  lappend strap_layers [[$tech findRoutingLayer $level] getName]
}
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer $strap_layers {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no strap on $layer"
    }
  }
  dict for {index inst} $partitions {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      fail "$net_name does not reach [$inst getName]"
    }
  }
  lappend supply_layers "$net_name [lsort [dict keys $layers]]"
}
note "supply straps: [join $supply_layers {; }]"

# scan chains
source [file join [file dirname [info script]] scan_walk.tcl]
# Every flop of the top is a scan flop on one of the top's chains, but for the retiming flops of the partition
# chains and the flops listed here with their count. The four stages of the two reset synchronizers keep
# their asynchronous reset, for which ASAP7 has no scan flop, and test_mode bypasses their outputs.
set unscanned {
  u_reset_sync.u_core_sync.* 2
  u_reset_sync.u_fabric_sync.* 2
}
set retime_pattern [dict get $config SCAN_KEEP]
set chain_count [dict get $config SCAN_CHAINS]
set chain_clocks {}
foreach {clock count} [dict get $config SCAN_DOMAINS] {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
if {[llength $chain_clocks] != $chain_count} {
  fail "SCAN_DOMAINS gives [llength $chain_clocks] chains, SCAN_CHAINS $chain_count"
}

set scan_flops {}
set retiming {}
set listed {}
set unchained_plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $name -1
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    if {[string match $retime_pattern $name]} {
      lappend retiming $inst
      continue
    }
    set matched 0
    foreach {pattern count} $unscanned {
      if {[string match $pattern $name]} {
        dict lappend listed $pattern $name
        set matched 1
        break
      }
    }
    if {!$matched} {
      lappend unchained_plain "$name ($master)"
    }
  } elseif {[string match ICG* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [llength [$enable getBTerms]] == 0 && [llength [$enable getITerms]] < 2} {
      fail "clock gate $name has no test enable"
    }
  }
}
foreach flop [lrange $unchained_plain 0 9] {
  fail "$flop is on no chain"
}
if {[llength $unchained_plain] > 10} {
  fail "[expr {[llength $unchained_plain] - 10}] more flops are on no chain"
}
foreach {pattern count} $unscanned {
  set found [expr {[dict exists $listed $pattern] ? [llength [dict get $listed $pattern]] : 0}]
  if {$found != $count} {
    fail "$found flops match $pattern, listed $count"
  }
}

# driver of a net through buffers and inverters
proc source_inst {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set last ""
  while {$length <= [dict size $scan_flops]} {
    lassign [scan_loads $net] next ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    }
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] >= 0} break
    dict set scan_flops $name $chain
    incr length
    set last $flop
    set source [clock_source [$flop findITerm CLK]]
    if {$source ne $clock} {
      fail "chain $chain of $clock passes $name, clocked from '$source'"
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    fail "chain $chain breaks after $length flops"
  }
  # A synchronizer's first stage at a chain's end would drive the scan port as well as its second stage.
  if {$last ne ""} {
    set driver [source_inst [[$last findITerm D] getNet]]
    if {$driver ne "" && [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]] &&
        [clock_source [[$driver getInst] findITerm CLK]] ne $clock} {
      fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
  }
  dict lappend lengths $clock $length
}
set unchained [lsearch -all -inline -exact [dict values $scan_flops] -1]
if {[llength $unchained]} {
  set example [lindex [dict keys [dict filter $scan_flops value -1]] 0]
  fail "[llength $unchained] scan flops lie on no chain, for example $example"
}
dict for {clock counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} {
    fail "$clock chains run from [lindex $counts 0] to [lindex $counts end] flops"
  }
  note "[llength $counts] $clock chains of [lindex $counts 0] to [lindex $counts end] flops"
}

# Each retiming flop passes one partition chain from the partition's scan output to a scan port of its own.
set retimed {}
foreach flop $retiming {
  set driver [source_inst [[$flop findITerm D] getNet]]
  set output [$flop findITerm QN]
  if {$output eq "NULL"} {
    set output [$flop findITerm Q]
  }
  lassign [scan_loads [$output getNet]] next ports
  set ports [lsearch -all -inline -glob $ports scan_out*]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "gfi_partition" ||
      ![string match scan_out* [[$driver getMTerm] getName]] || [llength $ports] != 1} {
    fail "[$flop getName] does not pass a partition chain to a scan port"
    continue
  }
  dict set retimed [lindex $ports 0] 1
}
set partition_chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && $index >= $chain_count} {
    incr partition_chains
  }
}
if {[dict size $retimed] != $partition_chains || [llength $retiming] != $partition_chains} {
  fail "[llength $retiming] retiming flops reach [dict size $retimed] of the $partition_chains partition scan ports"
}
set kept 0
foreach {pattern count} $unscanned {
  incr kept $count
}
note "[expr {[dict size $scan_flops] - [llength $unchained]}] scan flops on the top's chains; plain: [llength $retiming] retiming the partition chains and $kept listed"

if {$failures} {
  puts "check_top_floorplan: $failures failures"
  exit 1
}
puts "check_top_floorplan: pass"
