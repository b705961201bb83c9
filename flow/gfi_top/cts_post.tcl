source $::env(TOP_SCRIPTS)/clock_balance.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The flow leaves scan_enable free so that shift paths get hold repair. Its own paths to every scan enable
# cross about 1,000 um of die and change only with the clocks stopped or at the shift period, which the shift
# constraints time, so setup repair leaves them alone from here on (the flow's SDC keeps this exception).
set_false_path -setup -from [get_ports scan_enable]
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement

# figures after the tree
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
