source flow/settings.tcl

read_db $::env(CLOCK_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl

# repair on the global route
# slew, capacitance and hold misses after detailed routing follow from long and detoured wires that the placement
# estimate misses, so electrical, setup and hold repair run on the global route's estimate, and only what is left
# goes to the round after detailed routing
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_electrical
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 8
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_placement
check_placement -verbose
global_connect

set report_dir $::env(STAGE_DIR)
source flow/report.tcl

write_db $::env(STAGE_DIR)/adonara_sc.odb
