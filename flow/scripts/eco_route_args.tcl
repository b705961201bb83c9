# The flow's own detailed-route settings for the ECO scripts' and the route mend's routes, as $route_args, and its
# routing layers.
# The grid's via repair is added only where ECO_REPAIR_PDN_VIAS is 1, since a patch route does not route the
# grid again.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
if {[info exists ::env(ECO_REPAIR_PDN_VIAS)] && $::env(ECO_REPAIR_PDN_VIAS)} {
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A design read from DEF carries no routing layers, and the router then takes every layer (run P18's first
# patch route put 8,039 um of patch wires on M7 and M8), so the flow's layers are set here, as its floorplan
# stage sets them in the database (the router's own layer options are deprecated).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
