# spine taps against the partitions
# The spine registers of a column, gated or not, must be clocked with the port registers of its two
# partitions, that is, at the partition clock pin plus the partition's own clock latency from its slow view.
# The taps and the clock gates arrive early and get delay buffers in front, until each group of registers
# lies within 10 ps of the partitions.
global block partition_latency groups group_column partition_pins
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

# tap or clock gate above a clock pin, through clock buffers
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
    set inst [$driver getInst]
    if {[regexp {^clock_(spine|gate)_\d$} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return ""
}

# arrival of the rising clock at a pin (ps), the latest over the corners (the slow one's) or the earliest
# (the fast one's)
proc latency_at {iterm {corner slow}} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set arrival [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers are balanced in groups, those of each tap and those of each clock gate. Each group belongs to
# the column of its tap or of the gate tap above its gate, and is delayed at the tap's input or at the
# gate's clock pin.
set groups [dict create]
set group_column [dict create]
set partition_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gfi_partition"} {
    regexp {u_partition_(\d+)$} [$inst getName] -> index
    dict lappend partition_pins [expr {$index % 4}] [$inst findITerm core_clk]
    continue
  }
  if {[string match ICG* [$master getName]]} {
    set tap [tree_node [$inst findITerm CLK]]
    if {[regexp {^clock_gate_(\d)$} $tap -> column]} {
      dict set group_column [$inst getName] $column
    }
    continue
  }
  if {![$master isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set node [tree_node $clock_pin]
  if {$node eq ""} continue
  dict lappend groups $node $clock_pin
  if {[regexp {^clock_spine_(\d)$} $node -> column]} {
    dict set group_column $node $column
  }
}

proc group_latency {group {corner slow}} {
  global groups
  set values {}
  foreach iterm [dict get $groups $group] {
    set latency [latency_at $iterm $corner]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  return $values
}

# mean latency of the partitions, plain and gated spine registers of a column
proc column_latencies {column {corner slow}} {
  global groups group_column partition_pins partition_latency
  set result [dict create]
  foreach iterm [dict get $partition_pins $column] {
    dict lappend result partition [expr {[latency_at $iterm $corner] + [dict get $partition_latency $corner]}]
  }
  dict for {group column_of} $group_column {
    if {$column_of != $column || ![dict exists $groups $group]} continue
    set kind [expr {[string match clock_spine_* $group] ? "spine" : "gated"}]
    dict lappend result $kind {*}[group_latency $group $corner]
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
  set targets [dict create]
  for {set column 0} {$column < 4} {incr column} {
    set latencies [column_latencies $column]
    utl::info FLW 241 [format "column %d: %s" $column \
      [join [lmap {kind value} $latencies {format "%s registers %.1f ps" $kind $value}] ", "]]
    dict set targets $column [dict get $latencies partition]
  }
  dict for {group column} $group_column {
    if {![dict exists $groups $group]} continue
    set values [group_latency $group]
    if {[llength $values] == 0} continue
    set difference [expr {[dict get $targets $column] - [mean $values]}]
    if {$difference < 10} continue
    set balanced 0
    # A delay buffer gives 19 to 40 ps at the slow corner, so a round adds one for every 25 ps of
    # difference and the rest follows in later rounds. The partitions are never delayed, since they set the
    # insertion.
    set count [expr {max(1, int($difference / 25))}]
    set loads [list [expr {[string match clock_spine_* $group] ? "$group/A" : "$group/CLK"}]]
    regsub -all {[^A-Za-z0-9_]+} $group _ label
    for {set i 0} {$i < $count} {incr i} {
      set first [get_pins [lindex $loads 0]]
      set net [get_full_name [get_nets -of_objects $first]]
      lassign [[sta::sta_to_db_pin $first] getAvgXY] found x y
      # nets and cells take numbers from one count, so their names must differ in more than the number:
      # run T6's netlist had cell clock_balance_..67998 driving net clock_balance_..67997 and named both
      set buffer [insert_buffer -net $net -load_pins $loads -buffer_cell $delay_cell \
        -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_balance_$label -net_name clock_balance_${label}_net]
      set loads [list [get_full_name $buffer]/A]
    }
  }
  if {$balanced} break
}
detailed_placement
estimate_parasitics -placement

# insertion at each corner, the fast one by its early arrivals
foreach corner {slow fast} {
  for {set column 0} {$column < 4} {incr column} {
    utl::info FLW 242 [format "%s corner, column %d: partition pins %s ps; %s" $corner $column \
      [join [lmap iterm [dict get $partition_pins $column] {format %.1f [latency_at $iterm $corner]}] " and "] \
      [join [lmap {kind value} [column_latencies $column $corner] {format "%s registers %.1f ps" $kind $value}] ", "]]
  }
  report_clock_latency -include_internal_latency -clocks core_clk -scenes $corner
}
for {set column 0} {$column < 4} {incr column} {
  set means {}
  dict for {group column_of} $group_column {
    if {$column_of == $column && [dict exists $groups $group] && ![string match clock_spine_* $group]} {
      lappend means [mean [group_latency $group]]
    }
  }
  if {[llength $means]} {
    utl::info FLW 243 [format "column %d: %d gated groups at %.1f to %.1f ps" $column [llength $means] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}

# fabric tree against the core registers
# In shift both clock pins come from one tester clock and the paths between the domains are timed for hold.
# The core registers of the top are balanced above to the partitions' latency, while the tree builder gives
# the fabric registers far less, so in run T7 the fabric-to-core paths missed shift hold by up to 668.6 ps.
# Hold buffers on those paths broke their 909 ps functional bound (T7), so the fabric tree's root is delayed
# instead, until the fabric registers' mean latency lies within 10 ps of the top's core registers' mean.
# The functional constraints bound the crossings without clock latency and time the AHB ports against the
# fabric registers' mean arrival, so the delay costs no functional slack; the fabric clock's insertion grows
# by the same amount.
proc register_latency {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "gfi_partition"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    utl::error FLW 245 "no register of $clock has a clock arrival"
  }
  return [mean $values]
}
set fabric_root [[$block findBTerm fabric_clk] getNet]
set fabric_buffers 0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set core_mean [register_latency core_clk]
  set fabric_mean [register_latency fabric_clk]
  utl::info FLW 244 [format "slow corner: core registers %.1f ps, fabric registers %.1f ps" $core_mean $fabric_mean]
  set difference [expr {$core_mean - $fabric_mean}]
  if {$difference < 10} break
  # The tree's first buffers hang on the port's net; the delay buffers go between them and the port.
  set loads {}
  foreach iterm [$fabric_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  set box [[$block findBTerm fabric_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count [expr {max(1, int($difference / 25))}]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -net [$fabric_root getName] -load_pins $loads -buffer_cell $delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_balance_fabric -net_name clock_balance_fabric_net]
    set loads [list [get_full_name $buffer]/A]
    incr fabric_buffers
  }
}
utl::info FLW 246 "fabric clock root delayed by $fabric_buffers buffers"
detailed_placement
estimate_parasitics -placement
