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

# shift-mode hold
# In shift both clock pins come from one tester clock, so the paths between the two domains and from the
# reset pins are timed for hold there, while the functional constraints except them. Run T6 met them late by
# up to 293 ps (fabric_clk registers into the core synchronizers, against the core tree's partition
# latency). Hold is repaired once more under the shift constraints, and the functional ones are then read
# again.
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -hold -from [get_ports {core_rst_n fabric_rst_n}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
source $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
unset_case_analysis [get_ports {scan_enable test_mode}]
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# figures after the tree
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
