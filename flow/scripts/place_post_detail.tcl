source $::env(FLOW_SCRIPTS)/eco_room.tcl
eco_room_clear "detailed placement"
