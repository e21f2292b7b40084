source flow/settings.tcl

read_db $::env(PLACE_DB)
source flow/views.tcl
source flow/timing.tcl
estimate_parasitics -placement

# electrical
repair_design -slew_margin 20 -cap_margin 20

# setup, then hold at both corners
# the ideal clocks carry the slow corner's schedule, so hold at the fast corner is repaired again after the tree
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set report_dir $::env(STAGE_DIR)
source flow/report.tcl

write_db $::env(STAGE_DIR)/adonara_sc.odb
