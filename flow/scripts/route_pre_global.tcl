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

# GRT_LAYER_ADJUSTMENTS pairs layer ranges with the share of their capacity that global routing leaves to the
# detailed router, in place of the platform's share on every layer (set at the floorplan). The adjustments are
# kept in the database, so the later incremental routes use them too.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && $::env(GRT_LAYER_ADJUSTMENTS) ne ""} {
  set adjustments $::env(GRT_LAYER_ADJUSTMENTS)
  if {[llength $adjustments] % 2 != 0} {
    utl::error FLW 314 "GRT_LAYER_ADJUSTMENTS is not pairs of a layer range and a share: $adjustments"
  }
  foreach {layers share} $adjustments {
    if {![string is double -strict $share] || $share < 0 || $share >= 1} {
      utl::error FLW 315 "GRT_LAYER_ADJUSTMENTS gives $layers the share $share, not a number from 0 to below 1"
    }
    set_global_routing_layer_adjustment $layers $share
    set percent [format %.0f [expr {$share * 100}]]
    utl::info FLW 316 "global routing leaves $percent% of $layers to the detailed router"
  }
}
