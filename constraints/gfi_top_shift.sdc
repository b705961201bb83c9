# tester clock
# In shift both clock pins are driven from one tester clock, so the two clocks are timed together and no
# crossing between them is excepted.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# Shift holds scan enable and test mode high, which also hands both resets to the tester.
set_case_analysis 1 [get_ports {scan_enable test_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
# The cells' 320 ps slew limit on every pin, the partitions' inputs and the top's ports too: the partition
# views and the ports carry no limit, so the repair does not see them: on run T9's global routes the limit
# found 865 pins over it against 8 without it, up to 6,312 ps at a partition's scan input behind 158 fF of
# unbuffered wire from its port buffer.
set_max_transition 320 [current_design]

# port budgets from the mean register clock arrival
# The tester takes a quarter of the shift period on each side.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set tester_share 2500

# core domain pins
set core_inputs [get_ports -filter "direction == input && name !~ ahb_* && name != scan_in\[7\] && name !~ *_clk && name != fabric_rst_n" *]
set core_outputs [get_ports -filter "direction == output && name !~ ahb_* && name != scan_out\[7\]" *]
set_input_delay {*}$core_outside -max $tester_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric domain pins
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[7] fabric_rst_n}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[7]}]
set_input_delay {*}$fabric_outside -max $tester_share $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $tester_share $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
