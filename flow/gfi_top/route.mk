# routing and finishing
# Setup repair works on the worst tenth of the failing endpoints and skips the last-gasp pass, because the
# one-cycle broadcasts from the west end of the spine to the east partitions cannot be mended by sizing or
# buffering alone.
# Hold repair of the 9,300 endpoints that miss after the tree (80 ps at worst) had not finished its first pass
# after ten minutes, so the repairs at global route are skipped until the spine's hold misses are understood.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1
export SKIP_INCREMENTAL_REPAIR = 1

# The detailed router stops after 20 passes.
export DETAILED_ROUTE_END_ITERATION = 20

# The final report reads M8 and M9 resistance from layer_rc.tcl.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl
