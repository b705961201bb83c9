# One round of the route mend (route_mend.tcl starts it in a session of its own, with the ORFS environment).
# Reads ROUTE_MEND_IN from the results folder, takes the wires off the nets listed in ROUTE_MEND_NETS and off
# the nets of the pins listed in ROUTE_MEND_PINS (instance/pin, as the router names them), routes those nets
# globally in an incremental session and in detail with the flow's own settings, every other wire left in
# place, refills, and writes ROUTE_MEND_OUT with the router's report in ROUTE_MEND_REPORT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_MEND_IN) 5_route.sdc
set block [ord::get_db_block]

proc mend_lines {path} {
  set fh [open $path]
  set lines [lsearch -all -inline -not [split [read $fh] "\n"] {}]
  close $fh
  return $lines
}

# the report writes a name as the database holds it; a name with its brackets escaped is tried without
proc mend_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

# signal nets with more than one pin and no wire
proc mend_unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

set chosen [dict create]
foreach name [mend_lines $::env(ROUTE_MEND_NETS)] {
  set net [mend_find Net $name]
  if {$net eq "NULL"} {
    utl::error FLW 431 "violation net $name is not in the database"
  }
  # supply nets keep their grid; their partner in the violation is routed again
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set chosen [$net getName] $net
  }
}
foreach pin [mend_lines $::env(ROUTE_MEND_PINS)] {
  set slash [string last / $pin]
  set inst [mend_find Inst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    utl::error FLW 432 "pin $pin is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 432 "pin $pin is not in the database or has no net"
  }
  set net [$iterm getNet]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 433 "pin $pin is on the supply net [$net getName]"
  }
  dict set chosen [$net getName] $net
}
if {[dict size $chosen] == 0} {
  utl::error FLW 434 "the mend's violations involve no signal net"
}

# the fill goes while the nets are routed, and comes back as the route stage placed it
remove_fillers
set unwired [mend_unwired $block]
global_route -start_incremental
dict for {name net} $chosen {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# an incremental global route takes the wires of every net that it marks dirty, and those are routed too
set lost [expr {[mend_unwired $block] - $unwired}]
if {$lost != [dict size $chosen]} {
  utl::warn FLW 435 "$lost nets lost their wires, not the [dict size $chosen] chosen"
}
utl::info FLW 436 "[dict size $chosen] nets routed again: [dict keys $chosen]"

set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/scripts/eco_route_args.tcl
detailed_route -output_drc $::env(ROUTE_MEND_REPORT) {*}$route_args -verbose 1
if {![design_is_routed]} {
  utl::error FLW 437 "the mend left unrouted nets"
}
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_MEND_OUT)
