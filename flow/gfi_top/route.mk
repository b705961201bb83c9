# routing and finishing
# Hold repair after global route keeps the clock-tree stage's margin.
export HOLD_SLACK_MARGIN = 20

# The final report reads M8 and M9 resistance from layer_rc.tcl.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl
