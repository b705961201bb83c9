# Timing ECO on the routed database by cell swaps alone: each cell keeps its place and footprint, so every wire
# stays as routed. An ECO that inserted buffers and routed their nets again left the router with 2.9 million
# violations in its first pass on this partition (run P8), and one with every other cell locked met 1.3 million
# at 30% of its first pass (run P15, eco_buffer.tcl), so buffers and hold repair wait for the next layout.
source $::env(PROJECT_ROOT)/flow/scripts/eco_load.tcl
eco_slack

# cell state before the swaps
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router follows every swap, and crashes without an incremental session, whose dirty nets then
# lose their wires (555 open nets in run P8). So this session only chooses the swaps, and a plain session
# applies them to the routed database, where a swap leaves the wires alone.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

set swaps [open $::env(RESULTS_DIR)/5_route_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 303 "the ECO added $name"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation]]} {
    utl::error FLW 304 "the ECO moved or resized $name"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $swaps [list $name [[$inst getMaster] getName]]
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 305 "the ECO removed cells"
}

eco_slack
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
exec $::env(OPENROAD_EXE) -no_init -exit $::env(PROJECT_ROOT)/flow/scripts/eco_apply.tcl >@ stdout 2>@ stderr
