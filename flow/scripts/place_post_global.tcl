source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

source $::env(FLOW_SCRIPTS)/eco_room.tcl
eco_room_mark
