# Clean-up of the detailed route's last violations, run between the detailed route and the fill step. The nets
# that the router's final report names lose their wires, get new global routes in an incremental session, and
# are routed again by the flow's own detailed route, every other wire left in place; this repeats for up to
# ROUTE_CLEANUP_ROUNDS rounds (default 3) while violations remain. With a clean report the routed database is
# left as it is. The database before the clean-up is kept as 5_2_route_drt.odb, and each round's report as
# 5_route_drc_cleanup-N.rpt. Violations that the last round leaves are reported (FLW-0402) and written with
# the database, for the final stage's and the sign-off's DRC to read; the stage does not hide them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Nets and count of a router violation report. Each violation has a 'violation type' line and a 'srcs'
# line; a source that is neither a net nor a cell, pin, obstruction or blockage stops the stage.
proc cleanup_read_report {path} {
  if {![file exists $path]} {
    utl::error FLW 400 "no detailed-route violation report $path"
  }
  set fh [open $path]
  set count 0
  set nets [dict create]
  foreach line [split [read $fh] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        } elseif {![regexp {^(inst|obs|iterm|bterm|blockage):} $source]} {
          utl::error FLW 401 "unread violation source '$source' in $path"
        }
      }
    }
  }
  close $fh
  return [list $count [dict keys $nets]]
}

# signal nets with more than one pin and no wire
proc cleanup_unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

set rounds [expr {[info exists ::env(ROUTE_CLEANUP_ROUNDS)] ? $::env(ROUTE_CLEANUP_ROUNDS) : 3}]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [cleanup_read_report $report] count names
utl::info FLW 403 "detailed route left $count violations on [llength $names] nets"
if {$count == 0} {
  exit
}
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_drt.odb
source $::env(PROJECT_ROOT)/flow/scripts/eco_route_args.tcl

for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
  set signal {}
  foreach name $names {
    # the report writes a name as the database holds it; a name with its brackets escaped is tried without
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 404 "violation net $name is not in the database"
    }
    # supply nets keep their grid; their partner in the violation is rerouted
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend signal $net
    }
  }
  if {[llength $signal] == 0} {
    utl::warn FLW 405 "round $round: the violations involve no signal net"
    break
  }
  set unwired [cleanup_unwired $block]
  global_route -start_incremental
  foreach net $signal {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # the incremental global route takes the wires of every net that it marks dirty, which are then routed too
  set lost [expr {[cleanup_unwired $block] - $unwired}]
  if {$lost != [llength $signal]} {
    utl::warn FLW 409 "round $round: $lost nets lost their wires, not the [llength $signal] chosen"
  }
  utl::info FLW 406 "round $round: [llength $signal] nets routed again: [lmap net $signal {$net getName}]"
  set report $::env(REPORTS_DIR)/5_route_drc_cleanup-$round.rpt
  detailed_route -output_drc $report {*}$route_args -verbose 1
  lassign [cleanup_read_report $report] count names
  utl::info FLW 407 "round $round: $count violations on [llength $names] nets"
}
if {$count > 0} {
  utl::warn FLW 402 "the clean-up left $count detailed-route violations (report $report)"
}
if {![design_is_routed]} {
  utl::error FLW 408 "the clean-up left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
