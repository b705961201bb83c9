# spine taps against the partitions
# The spine registers of a column, gated or not, must be clocked with the port registers of its two
# partitions, that is, at the partition clock pin plus the partition's own clock latency from its slow view.
# The tap and the gate tap of a column arrive early and get delay buffers in front, until each group of
# registers lies within 10 ps of the partitions.
global block partition_latency groups partition_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx2_ASAP7_75t_L

# partition clock latency of each corner from its view
foreach corner {slow fast} {
  set handle [open [lindex [glob $::env(PARTITION_VIEWS)/gfi_partition_$corner.lib] 0]]
  set view [read $handle]
  close $handle
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $view -> tree_min
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $view -> tree_max
  dict set partition_latency $corner [expr {($tree_min + $tree_max) / 2}]
  utl::info FLW 240 [format "%s corner: partition clock latency %.1f to %.1f ps, balanced to %.1f ps" $corner \
    $tree_min $tree_max [dict get $partition_latency $corner]]
}

# tap or gate tap above a register clock pin, through clock buffers and clock gates
proc tree_node {iterm} {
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
    set name [[$driver getInst] getName]
    if {[regexp {^clock_(spine|gate)_\d$} $name]} {
      return $name
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  return ""
}

# latest arrival of the rising clock at a pin (ps)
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

# register clock pins of each tap and gate tap, and the partitions' clock pins of each column
set groups [dict create]
set partition_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gfi_partition"} {
    regexp {u_partition_(\d+)$} [$inst getName] -> index
    dict lappend partition_pins [expr {$index % 4}] [$inst findITerm core_clk]
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set tap [tree_node $clock_pin]
  if {$tap ne ""} {
    dict lappend groups $tap $clock_pin
  }
}

# mean latency of each group of a column, partitions counted with their own tree
proc column_latencies {column {corner slow}} {
  global groups partition_pins partition_latency
  set result [dict create]
  foreach iterm [dict get $partition_pins $column] {
    dict lappend result partition [expr {[latency_at $iterm] + [dict get $partition_latency $corner]}]
  }
  foreach kind {spine gate} {
    if {![dict exists $groups clock_${kind}_$column]} continue
    set values {}
    foreach iterm [dict get $groups clock_${kind}_$column] {
      set latency [latency_at $iterm]
      if {$latency ne ""} {
        lappend values $latency
      }
    }
    if {[llength $values]} {
      dict set result $kind $values
    }
  }
  dict for {kind values} $result {
    dict set result $kind [mean $values]
  }
  return $result
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set balanced 1
  for {set column 0} {$column < 4} {incr column} {
    set latencies [column_latencies $column]
    utl::info FLW 241 [format "column %d: %s" $column \
      [join [lmap {kind value} $latencies {format "%s registers %.1f ps" $kind $value}] ", "]]
    set target [dict get $latencies partition]
    dict for {kind latency} $latencies {
      set difference [expr {$target - $latency}]
      if {$kind eq "partition" || $difference < 10} continue
      set balanced 0
      # A delay buffer gives 19 to 40 ps at the slow corner, so a round adds one for every 25 ps of
      # difference and the rest follows in later rounds. The partitions are never delayed, since they set the
      # insertion.
      set count [expr {max(1, int($difference / 25))}]
      set chains [list [list clock_${kind}_$column/A]]
      set chain_index 0
      foreach loads $chains {
        incr chain_index
        for {set i 0} {$i < $count} {incr i} {
          set first [get_pins [lindex $loads 0]]
          set net [get_full_name [get_nets -of_objects $first]]
          lassign [[sta::sta_to_db_pin $first] getAvgXY] found x y
          set buffer [insert_buffer -net $net -load_pins $loads -buffer_cell $delay_cell \
            -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_balance_${kind}_${column}_$chain_index \
            -net_name clock_balance_${kind}_${column}_$chain_index]
          set loads [list [get_full_name $buffer]/A]
        }
      }
    }
  }
  if {$balanced} break
}
detailed_placement
estimate_parasitics -placement

# insertion at each corner
for {set column 0} {$column < 4} {incr column} {
  utl::info FLW 242 [format "column %d: partition pins %s ps; %s" $column \
    [join [lmap iterm [dict get $partition_pins $column] {format %.1f [latency_at $iterm]}] " and "] \
    [join [lmap {kind value} [column_latencies $column] {format "%s registers %.1f ps" $kind $value}] ", "]]
}
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -clocks core_clk -scenes $corner
}
