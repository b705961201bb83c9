# sta session for one corner and one mode, run by scripts/flat_timing.sh
proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_SDC FLAT_OUT FLAT_LIBS
              FLAT_PARTITIONS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
foreach name {FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
  if {[info exists ::env($name)]} {
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# libraries and netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design gfi_top]} {
  fail "gfi_top does not link"
}
set copies {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "gfi_partition"} {
    lappend copies [get_full_name $instance]
  }
}
set copies [lsort $copies]
if {[llength $copies] != $partitions} {
  fail "[llength $copies] partition copies under gfi_top, expected $partitions"
}

# parasitics
# Each partition copy takes the partition's own SPEF under its instance path, and the top's SPEF covers the
# nets of the top. A net left without parasitics would be timed as an ideal wire, so that is a failure.
if {[info exists ::env(FLAT_TOP_SPEF)]} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {[info exists ::env(FLAT_PARTITION_SPEF)]} {
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
  }
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The partition's SRAM margin for its typical-only models holds in the flat view too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
if {[info exists ::env(FLAT_EXTRA)]} {
  source $::env(FLAT_EXTRA)
}

# Drivers without loads have no parasitics in either SPEF and are passed over. A net across a partition edge
# takes its top part from the top's SPEF and its inner part from the partition's.
proc level_spef {name} {
  return [expr {[regexp {^u_partition_\d+/} $name] ? "FLAT_PARTITION_SPEF" : "FLAT_TOP_SPEF"}]
}
# A load counts only as a leaf pin or a port. The search follows the net through partition pins both ways,
# since a net of the top that reaches only an unread partition input (test_mode) has no load in the flat view.
proc leaf_loads {net} {
  set seen [dict create [get_full_name $net] 1]
  set queue [list $net]
  set loads 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set next {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        lappend next {*}[get_nets -quiet [get_full_name $pin]]
      } elseif {[get_property $pin direction] ne "output"} {
        incr loads
      }
    }
    foreach pin [get_pins -quiet [get_full_name $net]] {
      if {[get_property $pin is_hierarchical]} {
        lappend next {*}[get_nets -quiet -of_objects $pin]
      }
    }
    foreach other $next {
      if {![dict exists $seen [get_full_name $other]]} {
        dict set seen [get_full_name $other] 1
        lappend queue $other
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] ne "input"} {
        incr loads
      }
    }
  }
  return $loads
}
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[leaf_loads $net] > 0}]
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set handle [open $out/annotation.rpt]
set report [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $report] || ![regexp {Found \d+ partially unannotated drivers} $report]} {
  fail "annotation report not understood ($out/annotation.rpt)"
}
set unannotated {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {[regexp {^ (\S+)} $line -> driver]} {
    if {$section eq "unannotated" && [info exists ::env([level_spef $driver])] && [has_loads $driver]} {
      dict set unannotated $driver 1
    }
  } elseif {[regexp {^  (\S+)} $line -> load] && $section eq "partially"} {
    if {[info exists ::env([level_spef $driver])] && [info exists ::env([level_spef $load])]} {
      dict set unannotated $driver 1
    }
  }
}
if {[dict size $unannotated]} {
  foreach driver [lrange [dict keys $unannotated] 0 4] {
    puts "flat_timing: $driver drives a net without parasitics"
  }
  fail "$corner $mode: [dict size $unannotated] driven nets without parasitics ($out/annotation.rpt)"
}

# summary
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
if {abs($setup_wns) > 1e30 || abs($hold_worst) > 1e30} {
  fail "$corner $mode: no constrained path"
}
set unit 1e-9
puts [format "flat_timing: %s %s setup WNS %.3f ns TNS %.3f ns, hold worst %.3f ns" $corner $mode \
  [expr {min(0.0, $setup_wns) / $unit}] [expr {$setup_tns / $unit}] [expr {$hold_worst / $unit}]]
set handle [open $out/summary.txt w]
puts $handle [format "%s %s %.4f %.4f %.4f %.4f" $corner $mode [expr {$setup_wns / $unit}] \
  [expr {$setup_tns / $unit}] [expr {$hold_worst / $unit}] [llength $copies]]
close $handle

# paths across a partition edge
set edge_pins {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {![string match *_clk [get_full_name $pin]]} {
      lappend edge_pins $pin
    }
  }
}
foreach side {max min} file {crossing_setup.rpt crossing_hold.rpt} {
  report_checks -path_delay $side -through $edge_pins -group_path_count 20 -endpoint_path_count 1 \
    -format summary > $out/$file
  report_checks -path_delay $side -through $edge_pins -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} >> $out/$file
}
# the partition pins that each of the worst crossing paths passes
proc crossed_edges {path_end} {
  set edges {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    regexp {^(u_partition_\d+)/} $name -> level
    if {![regexp {^u_partition_\d+/} $name]} {
      set level gfi_top
    }
    if {$previous ne "" && $level ne [lindex $previous 0]} {
      set inner [expr {$level eq "gfi_top" ? [lindex $previous 1] : $pin}]
      set net [get_nets -quiet -of_objects $inner]
      lappend edges [expr {$net eq "" || $net eq "NULL" ? [get_full_name $inner] : [get_full_name $net]}]
    }
    set previous [list $level $pin]
  }
  return [join $edges ", "]
}
set handle [open $out/crossing_paths.txt w]
foreach side {max min} check {setup hold} {
  foreach path_end [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 5 \
                      -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "%s %.1f ps %s to %s, across %s" $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [crossed_edges $path_end]]
  }
}
close $handle

report_checks -path_delay max -group_path_count 5 -format end > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold.rpt

# Clock sinks for the insertion and skew check: every flop and SRAM clock pin of core_clk, with its early and
# late arrival of the rising edge.
if {$mode eq "func"} {
  set handle [open $out/clock_sinks.txt w]
  set sinks 0
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    puts $handle "[get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    incr sinks
  }
  close $handle
  puts "flat_timing: $corner: $sinks core_clk sinks written"
}
