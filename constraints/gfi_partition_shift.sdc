# core clock from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Shift holds scan enable and test mode high, so every flop shifts and the reset bypass is on.
set_case_analysis 1 [get_ports {scan_enable test_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models are characterized at the typical corner only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The tester takes a quarter of the shift period on each side of the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set tester_share 2500
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $tester_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $tester_share $outputs
set_output_delay {*}$outside -min 0 $outputs
