source flow/settings.tcl

read_db $::env(GLOBAL_ROUTE_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl

# shift hold on the global route
# in scan shift cfg_clk has no divider latency and launches up to 0.45 ns earlier against core_clk, so the
# functional repair can leave cfg to core paths short there. only hold is repaired, on the global route's estimate,
# and its buffers land on paths whose functional setup has nanoseconds to spare
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 8
detailed_placement
check_placement -verbose
global_connect

# route for the router
route_reserves
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -critical_nets_percentage 0

# antennas
# one round here, because each round reroutes the repaired nets through the overflow passes; the router's stage
# repairs what is left on the real wires
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

estimate_parasitics -global_routing
set report_dir $::env(STAGE_DIR)
source flow/report.tcl

# the placement and the guides that detailed routing starts from, for comparing two builds
write_def $::env(STAGE_DIR)/adonara_sc.def
write_guides $::env(STAGE_DIR)/adonara_sc.guide
write_db $::env(STAGE_DIR)/adonara_sc.odb
