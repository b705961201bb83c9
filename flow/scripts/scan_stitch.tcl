# Chains are stitched by location once the cells have places. The scan flops of each clock domain are cut into
# equal strips, one chain a strip. A chain runs away from the scan ports down one half of its strip and back up
# the other half, so that both of its ends lie near the edge with the scan ports: north in a partition, where
# the strips are vertical, and east at the top, where they are horizontal.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set port_edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "north"}]
set across [dict get {north 0 east 1} $port_edge]
set along [expr {1 - $across}]

# SCAN_DOMAINS pairs each clock port with its number of chains, in chain order. Without it every scan flop
# serves one set of chains.
if {[info exists ::env(SCAN_DOMAINS)]} {
  set domains $::env(SCAN_DOMAINS)
} else {
  set domains [list * $chains]
}
set counted 0
foreach {clock count} $domains {
  incr counted $count
}
if {$counted != $chains} {
  utl::error FLW 122 "SCAN_DOMAINS gives $counted chains, SCAN_CHAINS $chains"
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A synchronizer's first stage takes its data from a register of another clock domain, through buffers and
# inverters at most. It must not end a chain, where its output would also drive a scan port.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] isSequential]} {
      set source_clock [$driver findITerm CLK]
      return [expr {$source_clock ne "NULL" && [clock_source $source_clock] ne $clock}]
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc scan_net {block flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $net
  }
  return $net
}

set chain 0
set total 0
foreach {clock count} $domains {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$clock ne "*" && [clock_source [$inst findITerm CLK]] ne $clock} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index $across $flops]
  set flop_count [llength $flops]
  if {$flop_count < $count} {
    utl::error FLW 120 "$flop_count scan flops on $clock for $count chains"
  }
  incr total $flop_count

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $flop_count / $count}]
    set last [expr {($strip + 1) * $flop_count / $count - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set down [lsort -integer -decreasing -index $along [lrange $flops $first [expr {$middle - 1}]]]
    set up [lsort -integer -increasing -index $along [lrange $flops $middle $last]]
    set order [lmap flop [concat $down $up] {lindex $flop 2}]

    if {$clock ne "*"} {
      set end [expr {[llength $order] - 1}]
      set swap $end
      while {$swap > 0 && [first_stage [lindex $order $swap] $clock]} {
        incr swap -1
      }
      if {$swap != $end} {
        set flop [lindex $order $end]
        lset order $end [lindex $order $swap]
        lset order $swap $flop
        utl::info FLW 123 "chain $chain ends on [[lindex $order $end] getName], not on the synchronizer stage [$flop getName]"
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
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
    if {$clock ne "*"} {
      utl::info FLW 124 "chain $chain on $clock: [llength $order] scan flops"
    }
    incr chain
  }
}
utl::info FLW 121 "stitched $total scan flops into $chains chains"

# The flow buffers its ports before global placement, while the scan ports still meet only tie cells or
# nothing. A scan port that the chains join straight to a flop gets a buffer of its own here, beside the port,
# so that no port meets logic unbuffered; the resizer sizes it in the next step.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {block bterm master} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set flop_pins {}
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flop_pins $iterm
    }
  }
  if {[llength $flop_pins] == 0} {
    return 0
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_$name"]
  set inner [odb::dbNet_create $block "scan_port_net_$name"]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $flop_pins {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  return 1
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] || [string match {scan_out*} [$bterm getName]]} {
    incr buffered [port_buffer $block $bterm $port_buffer_master]
  }
}
global_connect
utl::info FLW 125 "$buffered scan ports buffered"
