# routing and finishing
# Setup repair works on the worst tenth of the failing endpoints and skips the last-gasp pass, because the
# one-cycle broadcasts from the west end of the spine to the east partitions cannot be mended by sizing or
# buffering alone.
# Hold is repaired at both corners after the tree (3,600 endpoints and 8,100 buffers in about a minute).
# The repairs on the global routes were skipped while the placer kept its own timing repairs; with those
# reverted (run T6: setup -87.2 ps after the tree, against -14.1 ps in run T5) they run again.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1
export SKIP_INCREMENTAL_REPAIR = 0
# The repair on global routes keeps a 20% slew margin (route_pre_global.tcl); the clock nets keep their rules.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/route_pre_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/route_post_global.tcl
export GRT_SLEW_MARGIN = 20

# The detailed router stops after 20 passes.
export DETAILED_ROUTE_END_ITERATION = 20

# The final report reads M8 and M9 resistance from layer_rc.tcl.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl
