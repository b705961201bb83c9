source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# The stitch changed nets behind the estimator's back, and the resizer stops on stale parasitics.
estimate_parasitics -placement

# Port buffers go next to their pins. The placer sees a port buffer's two nets as equally long wherever it
# stands between its pin and its logic, and left it beside the logic: in runs T7 and T8 the buffer of
# scan_out[39] stood at x = 478 um, 548 um from its pin on the east edge, and its port net read 2,970 ps of
# slew on the global routes, which the repair does not buffer. Beside the pin, the long net is the one
# between the logic and the buffer, which the repair after placement buffers like any other.
proc place_port_buffers {block} {
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 221 "$moved port buffers placed beside their pins"
}
place_port_buffers [ord::get_db_block]
estimate_parasitics -placement

# test controls
# test_mode is held by case analysis in the flow, so repair never buffers it, and scan_enable reaches every
# scan flop of the die. Each gets a daisy chain of buffers from its east pin, one for each eighth of the core
# width, that drives the loads in that eighth. Repair then splits the local fanout of scan_enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin_count 8
set bin_width [expr {double([$core dx]) / $bin_count}]
set chain_cell BUFx4_ASAP7_75t_L

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach port {test_mode scan_enable} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  # the net beyond a port buffer, if placement gave the pin one
  set sinks [sink_pins $net]
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }

  set bins [dict create]
  foreach iterm [sink_pins $net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set bin [expr {min($bin_count - 1, int(($x - [$core xMin]) / $bin_width))}]
    dict lappend bins $bin [list $iterm $x $y]
  }

  # west to east, so that each buffer drives its own loads and the next buffer to the west
  set next ""
  set stages 0
  foreach bin [lsort -integer [dict keys $bins]] {
    set loads [dict get $bins $bin]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set pins [lmap load $loads {pin_name [lindex $load 0]}]
    if {$next ne ""} {
      lappend pins $next
    }
    set buffer [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $chain_cell \
      -location [list $x $y] -buffer_name ${port}_chain -net_name ${port}_chain_net]
    set next [get_full_name $buffer]/A
    incr stages
  }
  utl::info FLW 220 "$port: $stages chain buffers over [llength [dict keys $bins]] eighths of the core"
}
