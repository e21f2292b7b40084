source flow/settings.tcl

read_db $::env(CLOCK_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl

# repair on the global route
# slew, capacitance and hold misses after detailed routing follow from long and detoured wires that the placement
# estimate misses, so electrical, setup and hold repair run on the global route, and only what is left goes to
# the round after detailed routing
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -critical_nets_percentage 0
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_electrical.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set report_dir $::env(STAGE_DIR)
source flow/report.tcl

write_db $::env(STAGE_DIR)/adonara_sc.odb
