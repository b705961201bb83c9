# clock tree
# clock_tree.tcl builds the core_clk trunk and H-tree by hand and leaves the tree builder only the spine
# leaf nets and fabric_clk. The port budgets and repairs follow in cts_post.tcl.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the spine trees short enough to hang a level above the column nodes.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 20 ps here and in every later repair. At the top most hold endpoints are scan inputs
# between neighbours.
export HOLD_SLACK_MARGIN = 20
# shift constraints for the hold repair of shift_hold.tcl
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/gfi_top_shift.sdc
