# The tree's non-default rules (double spacing) crowd the matrix registers' 72 element clock gates, where
# global routing needed 60 congestion iterations and every incremental reroute repeated them. The clock nets
# are routed with the default rule.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 310 "non-default rule taken off $released clock nets"
