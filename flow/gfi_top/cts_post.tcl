source $::env(TOP_SCRIPTS)/clock_balance.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement

# hold at both corners, with the partitions' pin hold from their views
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement

# figures after the tree
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
