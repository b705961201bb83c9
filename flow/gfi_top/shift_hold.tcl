# shift-mode hold, in a session of its own after the tree stage
# In shift both clock pins come from one tester clock, so the paths between the two domains and from the reset
# pins are timed for hold there, while the functional constraints except them. clock_balance.tcl delays the
# fabric tree to the core registers' latency, which leaves the crossings short of hold by the constraints'
# 5% derate on two trees with no common path (about 70 ps at the slow corner on run T7's tree). That rest is
# repaired here under the shift constraints alone, with a cap on the buffers, so that a crossing can never
# take the hundreds of picoseconds that broke its 909 ps functional bound in T7. The functional constraints
# are not read in this session; the stage's database goes on with the tree stage's SDC.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold -max_buffer_percent 2
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/4_cts.odb
