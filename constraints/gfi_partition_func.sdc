# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# Both are held low in functional mode. The flow reads this file with FLOW_SCAN_FREE set and leaves them
# free, so that shift paths are repaired for hold together with the functional ones.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
} else {
  # Setup from the free test controls belongs to shift mode, whose 10 ns cycle the shift constraints time.
  # Timed here at the functional period, their 9,000 scan-enable pins would send repair after false paths.
  set_false_path -setup -from [get_ports {scan_enable test_mode}]
}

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
# Every data port meets a spine register of the top in the same cycle. The top keeps 500 ps of it for the
# spine wire and its register, and the partition keeps the rest for its port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share 500

# stream interface
# stream_in_ready is decided from the arriving beat's header in the same cycle, because a beat that must wait
# sees ready low. The spine stage that drives the beat and takes ready sits at this partition's north edge, so
# the top keeps only 200 ps on each side of this path.
set spine_share 200
set_input_delay {*}$outside -max $spine_share [get_ports {stream_in_valid stream_in_data[*]}]
set_input_delay {*}$outside -min 20 [get_ports {stream_in_valid stream_in_data[*]}]
set_output_delay {*}$outside -max $spine_share [get_ports stream_in_ready]
set_output_delay {*}$outside -min 0 [get_ports stream_in_ready]
set_input_delay {*}$outside -max $top_share [get_ports stream_out_ready]
set_input_delay {*}$outside -min 20 [get_ports stream_out_ready]
set_output_delay {*}$outside -max $top_share [get_ports {stream_out_valid stream_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {stream_out_valid stream_out_data[*]}]

# halo interface
set_input_delay {*}$outside -max $top_share [get_ports -filter "direction == input" halo_*]
set_input_delay {*}$outside -min 20 [get_ports -filter "direction == input" halo_*]
set_output_delay {*}$outside -max $top_share [get_ports -filter "direction == output" halo_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" halo_*]

# sequencer interface and reset
set_input_delay {*}$outside -max $top_share [get_ports -filter "direction == input" {seq_* core_rst_n}]
set_input_delay {*}$outside -min 20 [get_ports -filter "direction == input" {seq_* core_rst_n}]
set_output_delay {*}$outside -max $top_share [get_ports -filter "direction == output" seq_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" seq_*]

# scan interface
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*] scan_enable test_mode}]
set_input_delay {*}$outside -min 20 [get_ports {scan_in[*] scan_enable test_mode}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
