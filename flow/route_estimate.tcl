source flow/settings.tcl

read_db $::env(DB)
source flow/views.tcl
source flow/tree_timing.tcl

# with the global route as their source of parasitics, the repairs legalize the whole design after every buffer,
# so the route's estimate is written as SPEF for a repair session of its own
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -critical_nets_percentage 0
estimate_parasitics -global_routing -spef_file $::env(SPEF_PREFIX).spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
