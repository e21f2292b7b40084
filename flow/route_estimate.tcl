source flow/settings.tcl

read_db $::env(DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl

# with the global route as their source of parasitics, the repairs legalize the whole design after every buffer,
# so the route's estimate is written as SPEF for a repair session of its own
route_reserves
global_route -critical_nets_percentage 0
estimate_parasitics -global_routing -spef_file $::env(SPEF_PREFIX).spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
