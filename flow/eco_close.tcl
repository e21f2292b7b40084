source flow/settings.tcl

read_db $::env(ECO_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)

puts "functional mode before the closing round"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]

# closing round
# the earlier rounds size the buffers they add on nets that have no wires yet, and the shift round's fanout
# buffers (sg13g2_buf_1) then drove up to 200 fF once routed, which broke functional setup. so the functional
# mode is repaired once more on the extracted result, and new buffers and resized cells here are no smaller
# than sg13g2_buf_4, except for hold, whose buffers are meant to be slow
global_route -start_incremental
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_clock_drivers
repair_electrical
repair_timing -setup -skip_last_gasp -repair_tns 100
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
