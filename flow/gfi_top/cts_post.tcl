source $::env(TOP_SCRIPTS)/clock_balance.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement

# hold at both corners, with the partitions' pin hold from their views
# The scan chains now take the gated flops too, and neighbours on a chain hang on different taps. With plain
# buffers hold repair ran out at 12,722 of them (RSZ-0060), so the delay cells are let in for this step.
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement

# figures after the tree
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
