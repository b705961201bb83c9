# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre_global.tcl
# Repair after global routing reroutes incrementally after every change, which took over 40 minutes here.
# Timing is met after the tree, and the ECO stage repairs on extracted parasitics after detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1
# Hold repair in the ECO stage keeps the clock-tree stage's margin.
export HOLD_SLACK_MARGIN = 20
