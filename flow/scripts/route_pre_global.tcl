# With GRT_DEFAULT_RULE_CLOCKS set, the clock nets are routed with the default rule. In the partition the
# tree's non-default rules (double spacing) crowd the matrix registers' 72 element clock gates, where global
# routing needed 60 congestion iterations and every incremental reroute repeated them.
if {[info exists ::env(GRT_DEFAULT_RULE_CLOCKS)] && $::env(GRT_DEFAULT_RULE_CLOCKS)} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  utl::info FLW 310 "non-default rule taken off $released clock nets"
}

# The repair on global routes works to GRT_SLEW_MARGIN percent inside the slew limits: after a repair to the
# limit itself, run P9's extracted database read up to 388 ps of slew at SS against 320 ps on 262 pins, among
# them the scan-enable nets of the matrix element clock gates (64 pins over 62 x 36 um on one buffer), and
# run T6's top up to 518 ps on 1,434 pins.
if {[info exists ::env(GRT_SLEW_MARGIN)] && $::env(GRT_SLEW_MARGIN) ne ""} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
  utl::info FLW 311 "repair on global routes with a slew margin of $::env(SLEW_MARGIN)%"
}
