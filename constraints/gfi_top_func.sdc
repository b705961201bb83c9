# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# Scan enable and test mode are held low in functional operation. The flow reads this file with
# FLOW_SCAN_FREE set and leaves the enable free, so that shift paths get hold repair with the functional
# ones. Test mode stays low even there, since it only selects the reset source and is static in both
# modes.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_enable]
} else {
  # Setup from the free test controls belongs to shift mode, whose 10 ns cycle the shift constraints time.
  # Timed here at the functional period, its 7,800 scan-enable pins across 1,000 um of die would
  # send repair after false paths.
  set_false_path -setup -from [get_ports {scan_enable test_mode}]
}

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# stream interface
set stream_inputs [get_ports -filter "direction == input" stream_*]
set stream_outputs [get_ports -filter "direction == output" stream_*]
set_input_delay {*}$core_outside -max 410 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 410 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# scan interface
# Scan enable is held low in functional operation, so the scan pins carry no data. They are bounded to one
# core cycle like asynchronous pins and have no hold check, and scan paths are timed in shift. The enable
# keeps its delay for the flow, which leaves it free.
set_input_delay {*}$core_outside -max 227 [get_ports scan_enable]
set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]
set_max_delay 909 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 909 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ahb-lite interface
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# resets
# Both reset pins are asynchronous and only clear the first stages of their reset synchronizers. The
# release is bounded to one core cycle and has no removal check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# fabric to core crossings
# Commands and flags reach the core through two-flop synchronizers, and the sweep configuration is copied
# from fabric registers that stay still while the synchronized start command is pending. The copy is
# bounded to one core cycle, so it settles before the command leaves the synchronizer, and needs no hold
# check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core to fabric crossings
# Status flags and the acknowledge reach the fabric through two-flop synchronizers, and the drop count
# crosses Gray coded, so its bits may arrive at most one core cycle apart. A core reset clears the count,
# several bits at once, so the fabric can decode a false count for a cycle. The count is valid only while
# CORE_RESET reads 0, and the core-reset flag is set a core cycle before the count clears and stays set
# until it has settled (the count also passes one more fabric register than the flag).
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
