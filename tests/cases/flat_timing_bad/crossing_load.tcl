# Sourced after the constraints: 2 pF on the net from partition 3's stream_out_valid pin into the top, as a
# broken buffer or a long unrepaired wire would leave it. The flat run must report this partition edge.
set net [get_nets -of_objects [get_pins u_partition_3/stream_out_valid]]
set_load 2000 $net
puts "flat_timing: 2 pF on [get_full_name $net]"
