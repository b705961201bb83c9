# spine taps against the partitions
# The spine registers of a column must be clocked with the port registers of its two partitions, that is, at
# the partition clock pin plus the partition's own clock latency from its slow view. The side that arrives
# early gets delay buffers in front of its tap or column node, until the two lie within 10 ps.
global block partition_latency
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx2_ASAP7_75t_L

set handle [open [lindex [glob $::env(PARTITION_VIEWS)/gfi_partition_slow.lib] 0]]
set view [read $handle]
close $handle
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $view -> tree_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $view -> tree_max
set partition_latency [expr {($tree_min + $tree_max) / 2}]
utl::info FLW 240 [format "partition clock latency %.1f to %.1f ps, balanced to %.1f ps" $tree_min $tree_max \
  $partition_latency]

# tree buffer of the H-tree above a pin
proc tree_node {iterm pattern} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    if {[regexp $pattern [[$driver getInst] getName]]} {
      return [[$driver getInst] getName]
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} break
  }
  return ""
}

# latest arrival of the rising clock at a pin (ps), the slow corner's
proc latency_at {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# spine and partition latencies of each column
proc column_latencies {} {
  global block partition_latency
  set spine {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "gfi_partition"} {
      regexp {u_partition_(\d+)$} [$inst getName] -> index
      set latency [latency_at [$inst findITerm core_clk]]
      dict lappend partitions [expr {$index % 4}] [expr {$latency + $partition_latency}]
      continue
    }
    if {![$master isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set tap [tree_node $clock_pin {^clock_spine_(\d)$}]
    if {$tap eq ""} continue
    set latency [latency_at $clock_pin]
    if {$latency eq ""} continue
    dict lappend spine [string index $tap end] $latency
  }
  return [list $spine $partitions]
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set balanced 1
  lassign [column_latencies] spine partitions
  foreach column [lsort [dict keys $spine]] {
    set spine_mean [mean [dict get $spine $column]]
    set partition_mean [mean [dict get $partitions $column]]
    set difference [expr {$partition_mean - $spine_mean}]
    utl::info FLW 241 [format "column %d: spine registers %.1f ps, partition registers %.1f ps" $column \
      $spine_mean $partition_mean]
    if {abs($difference) < 10} continue
    set balanced 0
    # one delay buffer gives about 15 ps at the slow corner
    set count [expr {max(1, int(abs($difference) / 15))}]
    # A late spine is matched by delaying its column's two partition clock pins, each on its own net,
    # since the tree builder clones the column node's inverters for each load.
    if {$difference > 0} {
      set chains [list [list clock_spine_$column/A]]
    } else {
      set chains [list [list u_partition_$column/core_clk] [list u_partition_[expr {$column + 4}]/core_clk]]
    }
    set chain_index 0
    foreach loads $chains {
      incr chain_index
      for {set i 0} {$i < $count} {incr i} {
        set first [get_pins [lindex $loads 0]]
        set net [get_full_name [get_nets -of_objects $first]]
        lassign [[sta::sta_to_db_pin $first] getAvgXY] found x y
        set buffer [insert_buffer -net $net -load_pins $loads -buffer_cell $delay_cell \
          -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_balance_${column}_$chain_index -net_name clock_balance_${column}_$chain_index]
        set loads [list [get_full_name $buffer]/A]
      }
    }
  }
  if {$balanced} break
}
detailed_placement

# insertion
report_clock_latency -include_internal_latency -clocks core_clk
