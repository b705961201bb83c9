# Mend of the detailed route's last violations, the stage between the route stage and the ECO stage. It reads
# the route stage's database (5_route_routed.odb, filled) and the router's final report, and writes
# 5_route_mended.odb, which the ECO stage reads. With a clean report the database is copied unchanged. Run P28:
# 13 violations to 0 in one round of three starts, two of them stopped by DRT-1231 on scan enable pins.
#
# Each round is a fresh OpenROAD session (route_mend_round.tcl): the nets of the report's violations lose their
# wires, get new global routes in an incremental session, and are routed in detail with every other wire left
# in place. A detailed route of a routed database can stop in its first pass with DRT-1231, a pin without an
# access point, on a net that the round did not touch (run P26, a register's scan enable pin). The round is
# then started again from the same database in a new session, with the wires of that pin's net taken off too;
# a retry inside the failed session does not serve, since its incremental global route then took the wires of
# every net. Up to ROUTE_MEND_ROUNDS rounds (default 3) run while violations remain, and up to
# ROUTE_MEND_RETRIES restarts (default 6) a round. Violations that the last round leaves are reported (FLW-0422)
# and written with the database, for the sign-off's DRC and routing checks; the stage does not hide them.

# Count and nets of a router violation report. Each violation has a 'violation type' line and a 'srcs' line;
# a source that is neither a net nor a cell, pin, obstruction or blockage stops the stage.
proc mend_read_report {path} {
  if {![file exists $path]} {
    utl::error FLW 420 "no detailed-route violation report $path"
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
          utl::error FLW 421 "unread violation source '$source' in $path"
        }
      }
    }
  }
  close $fh
  return [list $count [dict keys $nets]]
}

proc mend_write_list {path items} {
  set fh [open $path w]
  foreach item $items {
    puts $fh $item
  }
  close $fh
}

foreach var {RESULTS_DIR REPORTS_DIR LOG_DIR OPENROAD_EXE NUM_CORES PROJECT_ROOT} {
  if {![info exists ::env($var)]} {
    utl::error FLW 423 "route mend: $var is not set"
  }
}
set results $::env(RESULTS_DIR)
set rounds [expr {[info exists ::env(ROUTE_MEND_ROUNDS)] ? $::env(ROUTE_MEND_ROUNDS) : 3}]
set retries [expr {[info exists ::env(ROUTE_MEND_RETRIES)] ? $::env(ROUTE_MEND_RETRIES) : 6}]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
file delete -force $results/5_route_mended.odb
lassign [mend_read_report $report] count nets
utl::info FLW 424 "detailed route left $count violations on [llength $nets] nets"
if {$count == 0} {
  file copy $results/5_route_routed.odb $results/5_route_mended.odb
  exit
}

set in 5_route_routed.odb
for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
  set pins {}
  set done 0
  for {set try 1} {$try <= $retries + 1} {incr try} {
    set stem 5_2_mend-$round-$try
    mend_write_list $results/$stem.nets $nets
    mend_write_list $results/$stem.pins $pins
    set log $::env(LOG_DIR)/$stem.log
    set ::env(ROUTE_MEND_IN) $in
    set ::env(ROUTE_MEND_OUT) $stem.odb
    set ::env(ROUTE_MEND_NETS) $results/$stem.nets
    set ::env(ROUTE_MEND_PINS) $results/$stem.pins
    set ::env(ROUTE_MEND_REPORT) $::env(REPORTS_DIR)/$stem.rpt
    file delete -force $results/$stem.odb $::env(ROUTE_MEND_REPORT)
    utl::info FLW 425 "round $round, start $try: [llength $nets] nets and the nets of [llength $pins] pins from $in (log $log)"
    set failed [catch {
      exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        $::env(PROJECT_ROOT)/flow/scripts/route_mend_round.tcl >& $log
    } message]
    set fh [open $log]
    set text [read $fh]
    close $fh
    if {!$failed && [file exists $results/$stem.odb]} {
      set done 1
      break
    }
    # a pin without an access point: the next start takes its net's wires off too
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      if {$pin in $pins} {
        utl::error FLW 426 "round $round: DRT-1231 again on $pin, whose net was routed again (log $log)"
      }
      utl::warn FLW 427 "round $round, start $try: DRT-1231 on $pin; started again with its net"
      lappend pins $pin
      continue
    }
    utl::error FLW 428 "round $round, start $try stopped (log $log): [lindex [split $message \n] end]"
  }
  if {!$done} {
    utl::error FLW 429 "round $round: still DRT-1231 after $retries starts (pins $pins)"
  }
  lassign [mend_read_report $::env(ROUTE_MEND_REPORT)] count nets
  utl::info FLW 430 "round $round: $count violations on [llength $nets] nets (report $::env(ROUTE_MEND_REPORT))"
  set in $stem.odb
}
if {$count > 0} {
  utl::warn FLW 422 "the mend left $count detailed-route violations (report $::env(ROUTE_MEND_REPORT))"
}
file copy $results/$in $results/5_route_mended.odb
