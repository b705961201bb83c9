# Every port sits on the north edge on M5, facing the spine of the top, with the clock at the middle of the
# edge. Streams lie west of the clock near the momentum stage, halo and scan ports east near the bank cluster.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core_uy [expr {[[$block getCoreArea] yMax] / double($dbu)}]

set west_order {
  stream_in_valid stream_in_ready stream_in_data
  stream_out_valid stream_out_ready stream_out_data
  seq_partition_id seq_grid seq_eps seq_c0 seq_c1 seq_sweep_active
  seq_cmd_valid seq_cmd_kind seq_cmd_parity seq_cmd_group seq_group_done seq_drop
  core_rst_n
}
set east_order {
  halo_req_out_valid halo_req_out_ready halo_req_out_dest halo_req_out_tag halo_req_out_addr
  halo_req_in_valid halo_req_in_ready halo_req_in_src halo_req_in_tag halo_req_in_addr
  halo_rsp_out_valid halo_rsp_out_ready halo_rsp_out_dest halo_rsp_out_tag halo_rsp_out_last halo_rsp_out_data
  halo_rsp_in_valid halo_rsp_in_ready halo_rsp_in_tag halo_rsp_in_last halo_rsp_in_data
  scan_enable test_mode scan_in scan_out
}

# port names in bit order
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      lappend bits [list -1 $term]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $term -> base index] && $base eq $name} {
      lappend bits [list $index $term]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 102 "port $name not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set west_pins {}
foreach name $west_order { lappend west_pins {*}[port_bits $block $name] }
set east_pins {}
foreach name $east_order { lappend east_pins {*}[port_bits $block $name] }
set placed [expr {[llength $west_pins] + [llength $east_pins] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 103 "pin plan covers $placed of [llength [$block getBTerms]] ports"
}

# Keep pins off the stretch of edge above a macro that reaches the north rows, so that every port
# register can stand below its pin.
set free_lx [expr {$die_lx + 2.0}]
set free_ux [expr {$die_ux - 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $core_uy - 10.0} continue
  set macro_lx [expr {[$box xMin] / double($dbu)}]
  set macro_ux [expr {[$box xMax] / double($dbu)}]
  if {$macro_lx < ($die_lx + $die_ux) / 2} {
    set free_lx [expr {max($free_lx, $macro_ux + 2.0)}]
  } else {
    set free_ux [expr {min($free_ux, $macro_lx - 2.0)}]
  }
}

# M5 tracks start at 0.012 um with a 0.048 um pitch
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

set clock_x [on_track [expr {($die_lx + $die_ux) / 2}]]
set clock_gap 4.0
set pin_size {0.024 0.24}
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_uy] -pin_size $pin_size -force_to_die_boundary

set pitch [expr {($clock_x - $clock_gap - $free_lx) / ([llength $west_pins] - 1)}]
set index 0
foreach pin $west_pins {
  set x [on_track [expr {$free_lx + $index * $pitch}]]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_uy] -pin_size $pin_size -force_to_die_boundary
  incr index
}

set pitch [expr {($free_ux - $clock_x - $clock_gap) / ([llength $east_pins] - 1)}]
set index 0
foreach pin $east_pins {
  set x [on_track [expr {$clock_x + $clock_gap + $index * $pitch}]]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_uy] -pin_size $pin_size -force_to_die_boundary
  incr index
}
utl::info FLW 104 "placed [llength $west_pins] ports west and [llength $east_pins] east of core_clk at x = $clock_x"
