# Timing summary of a saved stage at the slow corner: worst paths by endpoint kind and clock latencies.
# Run with REPORT_DB, REPORT_SDC and the platform's variables, from the project's Makefile target report-stage.
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
regexp {(\d)_[^/]*\.odb$} $::env(REPORT_DB) -> stage
if {$stage >= 5 && [info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The port budgets count from the mean clock arrival, which the SDC measures on the built tree.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)

report_worst_slack -max
report_tns
report_worst_slack -min

# setup endpoints by kind
set kinds [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $name] < 0} {
    set kind "output port"
  } else {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    regsub {\[.*} [get_property $pin lib_pin_name] "" port
    if {[string match ICG* $master]} {
      set kind "clock gate $port"
    } elseif {[string match fakeram* $master]} {
      set kind "sram $port"
    } elseif {$port in {SE SI}} {
      set kind "flop $port"
    } else {
      set kind "flop D"
    }
  }
  if {[string first / $start] < 0} {
    append kind " from port"
  }
  if {![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 1]} {
    dict set kinds $kind [list [expr {[dict exists $kinds $kind] ? [lindex [dict get $kinds $kind] 0] + 1 : 1}] $slack $name $start]
  } else {
    dict set kinds $kind [lreplace [dict get $kinds $kind] 0 0 [expr {[lindex [dict get $kinds $kind] 0] + 1}]]
  }
}
dict for {kind entry} $kinds {
  lassign $entry count worst name start
  puts [format "setup endpoints %-26s %6d  worst %8.1f ps  %s <- %s" $kind $count $worst $name $start]
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
if {$stage >= 4} {
  report_clock_skew -setup
  report_clock_latency
  source [file join [file dirname [info script]] clock_pin_slew.tcl]
  report_clock_pin_slew
}

# hold
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout cap slew} -digits 1
