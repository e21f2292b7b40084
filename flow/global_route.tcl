source flow/settings.tcl

read_db $::env(REPAIR_DB)
source flow/views.tcl
source flow/timing.tcl

# trial route
# crowding Metal2 slows detailed routing most, so Metal2 and Metal3 keep the larger reserves
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
set report_dir $::env(STAGE_DIR)
source flow/report.tcl

write_db $::env(STAGE_DIR)/adonara_sc.odb
