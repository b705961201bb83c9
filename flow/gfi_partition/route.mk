# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_post_global.tcl
# the write-back bays' ECO regions are cleared of the repair's cells on the global routes
export ECO_ROOM = 1
export GRT_DEFAULT_RULE_CLOCKS = 1
# Repair on global-route parasitics. It was skipped while timing held after the tree (it once took over 40
# minutes), but in run P9 placement parasitics read -16.7 ps after the tree and global routing -150.5 ps
# (TNS -108 ns): the engine's operand selects, buffered on placement estimates, run long on the routed
# layers. The repair now runs on the global routes, without its last-gasp pass.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_LAST_GASP = 1
# Hold repair in the ECO stage keeps the clock-tree stage's margin.
export HOLD_SLACK_MARGIN = 20
# slew margin of the repair on global routes, in percent (see route_pre_global.tcl)
export GRT_SLEW_MARGIN = 20
