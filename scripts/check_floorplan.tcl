# make check-floorplan sets CHECK_DB (a placed database) and FLOW_CONFIG (the partition's config.mk), and
# make eco_room sets CHECK_STAGE to final for the final database.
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

# flow settings, from config.mk and the stage files that it includes
set root [file dirname [file dirname [file dirname [file normalize $::env(FLOW_CONFIG)]]]]
set config {}
set files [list $::env(FLOW_CONFIG)]
while {[llength $files] > 0} {
  set files [lassign $files file]
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
      dict set config $name [string trim $value]
    } elseif {[regexp {^include\s+\$\(PROJECT_ROOT\)/(\S+)$} $line -> path]} {
      lappend files $root/$path
    }
  }
  close $handle
}
set handle [open $root/signoff/gfi_partition.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
close $handle

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach name {die core} box [list $die $core] key {DIE_AREA CORE_AREA} {
  set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  foreach a $actual b [dict get $config $key] {
    if {abs($a - $b) > 0.001} {
      fail "$name area $actual differs from $key [dict get $config $key]"
      break
    }
  }
}
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
if {abs($aspect - 1.4) > 0.01} {
  fail [format "core aspect %.3f, planned 1.4" $aspect]
} else {
  note [format "core %.2f x %.2f um, aspect %.3f" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]
}

# utilization and threshold mix
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The bounds are the placement's. On the final database the figure also counts the tree's, the hold repair's
# and the repairs' buffers, and is reported only.
set final [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {$final} {
  note [format "utilization %.1f%% on the final database (cells %.0f um2, macros %.0f um2)" $utilization \
    $cell_area $macro_area]
} elseif {$utilization < 50.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%%, planned 52%% at the start and at most 60%% placed" $utilization]
} else {
  note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > 25.0} {
  fail [format "SLVT is %.1f%% of %d cells, at most 25%%" $slvt_share $cells]
} else {
  note [format "SLVT %.1f%% of %d cells" $slvt_share $cells]
}

# macros
# R0 keeps the fakeram pins on the west edge, MY turns them east. In front of every pin edge lies a
# channel of logic at least 10 um deep, inside the core and clear of other macros.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  dict set macros $name [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
}
proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux - 0.01 && $blx < $aux - 0.01 && $aly < $buy - 0.01 && $bly < $auy - 0.01}]
}
set channel 10.0
dict for {name box} $macros {
  lassign $box lx ly ux uy orient
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, pins must face east or west"
    continue
  }
  # Pins on the edge need an M4 track through their centres, which puts the macro's y on the track
  # pitch and leaves it up to 2.16 um from a south or north core edge.
  if {round($ly * $dbu) % [[[ord::get_db_tech] findLayer M4] getPitchY] != 0} {
    fail "pins of macro $name lie off the M4 tracks (y $ly um)"
  }
  set flush {}
  if {abs($lx - $core_lx) < 0.06} { lappend flush west }
  if {abs($ux - $core_ux) < 0.06} { lappend flush east }
  if {abs($ly - $core_ly) < 2.17} { lappend flush south }
  if {abs($uy - $core_uy) < 2.17} { lappend flush north }
  if {![llength $flush]} {
    fail "macro $name not flush with a core edge"
  }
  if {$orient eq "R0"} {
    set side west
    set front [list [expr {$lx - $channel}] $ly $lx $uy]
  } else {
    set side east
    set front [list $ux $ly [expr {$ux + $channel}] $uy]
  }
  if {[lindex $front 0] < $core_lx - 0.01 || [lindex $front 2] > $core_ux + 0.01} {
    fail "pin edge of $name faces the core boundary on the $side"
  }
  dict for {other other_box} $macros {
    if {$other ne $name && [overlaps $front $other_box]} {
      fail "pin edge of $name faces macro $other on the $side"
    }
  }
  dict set macros $name [list $lx $ly $ux $uy $orient $side $flush]
}

# arrangement by data flow
proc find_role {macros pattern} {
  set found [lsearch -all -inline -regexp [dict keys $macros] $pattern]
  if {[llength $found] != 1} {
    return ""
  }
  return [dict get $macros [lindex $found 0]]
}
set roles {
  link_bank_0 {link_bank_?\[?0\M} link_bank_1 {link_bank_?\[?1\M} link_bank_2 {link_bank_?\[?2\M}
  link_bank_3 {link_bank_?\[?3\M} staple_cache_0 {staple_cache_?\[?0\M} staple_cache_1 {staple_cache_?\[?1\M}
  momentum_stage {momentum}
}
set placed {}
dict for {role pattern} $roles {
  set box [find_role $macros $pattern]
  if {$box eq ""} {
    fail "no single macro for $role"
  } else {
    dict set placed $role $box
  }
}
if {[dict size $placed] == 7} {
  set expected {
    link_bank_0 {east south} link_bank_1 {west south} link_bank_2 {east south} link_bank_3 {west south}
    staple_cache_0 {east west} staple_cache_1 {west east} momentum_stage {east west}
  }
  dict for {role want} $expected {
    lassign $want side edge
    set box [dict get $placed $role]
    if {[lindex $box 5] ne $side} {
      fail "$role pins face [lindex $box 5], planned $side"
    }
    if {$edge ni [lindex $box 6]} {
      fail "$role is not on the $edge edge"
    }
  }
  set bank_x [lmap bank {0 1 2 3} {lindex [dict get $placed link_bank_$bank] 0}]
  if {$bank_x ne [lsort -real $bank_x]} {
    fail "link banks are not in order 0 to 3 from west to east"
  }
  if {abs([lindex [dict get $placed link_bank_2] 0] - [lindex [dict get $placed link_bank_1] 2]) > 0.06} {
    fail "link banks 1 and 2 do not stand back to back"
  }
  if {[lindex [dict get $placed momentum_stage] 1] < [lindex [dict get $placed staple_cache_0] 3] - 0.01} {
    fail "momentum stage is not above staple cache 0"
  }
  note "macro arrangement checked for [dict size $placed] macros"
}

# keep-outs
# On the final database only the ECO regions are still held. The hold-buffer strips and the register file's
# headroom serve global placement, so their fill there is reported only.
set regfile [split [dict get $config REGFILE_REGION] ,]
set hold_strips 0
set eco_regions 0
set regfile_regions 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density <= 0 || $density >= 100} continue
  set box [$blockage getBBox]
  set region [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  set beside ""
  dict for {name macro} $macros {
    lassign $macro lx ly ux uy orient side
    set gap [expr {$side eq "west" ? $lx - [lindex $region 2] : [lindex $region 0] - $ux}]
    if {$gap >= 0 && $gap < 2.0 && [lindex $region 1] <= $ly + 0.01 && [lindex $region 3] >= $uy - 0.01} {
      set beside $name
    }
  }
  set in_regfile 1
  foreach a $region b $regfile {
    if {abs($a - $b) > 0.01} { set in_regfile 0 }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set cell [$inst getBBox]
    set ox [expr {min([$cell xMax] / $dbu, [lindex $region 2]) - max([$cell xMin] / $dbu, [lindex $region 0])}]
    set oy [expr {min([$cell yMax] / $dbu, [lindex $region 3]) - max([$cell yMin] / $dbu, [lindex $region 1])}]
    if {$ox > 0 && $oy > 0} { set used [expr {$used + $ox * $oy}] }
  }
  set area [expr {([lindex $region 2] - [lindex $region 0]) * ([lindex $region 3] - [lindex $region 1])}]
  set filled [expr {100.0 * $used / $area}]
  set held [expr {!$final}]
  if {$beside ne ""} {
    incr hold_strips
    set what "hold-buffer strip beside $beside"
  } elseif {$in_regfile} {
    incr regfile_regions
    set what "register file headroom"
  } else {
    incr eco_regions
    set what "ECO region [format {%.1f %.1f %.1f %.1f} {*}$region]"
    set held 1
  }
  if {$held && $filled > $density + 10.0} {
    fail [format "%s is %.0f%% full, held at %.0f%%" $what $filled $density]
  } elseif {$held} {
    note [format "%s %.0f%% full, held at %.0f%%" $what $filled $density]
  } else {
    note [format "%s %.0f%% full (held at %.0f%% in global placement)" $what $filled $density]
  }
}
if {$hold_strips != [dict size $macros]} {
  fail "$hold_strips hold-buffer strips for [dict size $macros] macro pin edges"
}
if {$eco_regions != 2} {
  fail "$eco_regions ECO regions, planned one in each write-back bay"
}
if {$regfile_regions != 1} {
  fail "$regfile_regions register file headroom regions, REGFILE_REGION gives one"
}

# pins
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set pin_x {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin of $name on [[$box getTechLayer] getName], planned M6 straps"
        }
        incr supply_pins
      }
    }
    continue
  }
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne "M5"} {
      fail "port $name on $layer, planned M5"
    }
    if {abs([$box yMax] / $dbu - $die_uy) > 0.001} {
      fail "port $name is not on the north edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend pin_x [list $x $name]
    if {$name eq "core_clk" && abs($x - $die_ux / 2) > 0.5} {
      fail [format "core_clk at x = %.2f, planned at the middle of the north edge (%.2f)" $x [expr {$die_ux / 2}]]
    }
  }
}
set pin_x [lsort -real -index 0 $pin_x]
foreach a [lrange $pin_x 0 end-1] b [lrange $pin_x 1 end] {
  if {[lindex $b 0] - [lindex $a 0] < 0.095} {
    fail "ports [lindex $a 1] and [lindex $b 1] closer than two M5 tracks"
  }
}
note "[llength $pin_x] ports checked on the north edge, $supply_pins supply pins on M6"

# routing layers
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict get $config MAX_ROUTING_LAYER] ne $top_layer} {
  fail "flow routes to [dict get $config MAX_ROUTING_LAYER], the partition's top layer is $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        fail "supply net [$net getName] uses [$layer getName] above $top_layer"
        break
      }
    }
  }
}
note "routing and supply layers at or below $top_layer"

# scan chains
source [file join [file dirname [info script]] scan_walk.tcl]
# Every scan flop lies on exactly one chain from scan_in[c] to scan_out[c], the chains differ in length by
# one flop at most, and every flop is clocked from core_clk.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match ICG* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [llength [$enable getBTerms]] == 0 && [llength [$enable getITerms]] < 2} {
      fail "clock gate [$inst getName] has no test enable"
    }
  }
}

set chains [dict get $config SCAN_CHAINS]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {$length <= [dict size $scan_flops]} {
    lassign [scan_loads $net] next ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    }
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} break
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    fail "chain $chain breaks after $length flops"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail "$unchained scan flops lie on no chain"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  fail "chain lengths run from [lindex $lengths 0] to [lindex $lengths end]"
}
note "$chains chains of [lindex $lengths 0] to [lindex $lengths end] flops"

set foreign 0
dict for {name chained} $scan_flops {
  set source [clock_source [[$block findInst $name] findITerm CLK]]
  if {$source ne "core_clk"} {
    incr foreign
    if {$foreign <= 5} { fail "scan flop $name is clocked from '$source', not core_clk" }
  }
}
if {!$foreign} {
  note "[dict size $scan_flops] scan flops all clocked from core_clk"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
