source flow/settings.tcl

read_db $::env(PDN_DB)
source flow/views.tcl
source flow/timing.tcl

global_placement -density $placement_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

write_db $::env(STAGE_DIR)/adonara_sc.odb
