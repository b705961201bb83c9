# routing and finishing
# Hold repair after global route keeps the clock-tree stage's margin. Setup repair there works on the worst
# tenth of the failing endpoints and skips the last-gasp pass, because the sweep-active broadcast through the
# partitions' stream_in_ready cannot be mended by sizing or buffering.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1

# The detailed router stops after 30 passes on this die, well past where a clean top converges.
export DETAILED_ROUTE_END_ITERATION = 30

# The final report reads M8 and M9 resistance from layer_rc.tcl.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl
