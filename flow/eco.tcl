source flow/settings.tcl

read_db $::env(DETAIL_ROUTE_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
source flow/clock_schedule.tcl
set stage_dir $::env(STAGE_DIR)

puts "before the ECO"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]

# what the global route's repair left
global_route -start_incremental
repair_clock_drivers
balance_clock_schedule

# slew, capacitance and fanout, then setup, then hold at both corners
# the repairs size the buffers they add on nets that have no wires yet, and with no round after this one a
# sg13g2_buf_1 from repair_design drove 0.19 pF once routed and broke setup by 1.47 ns. with the two smallest
# buffers barred it took sg13g2_dlygate4sd3_1 for fanout buffers (1.6 ns on 0.23 pF), so new and resized cells
# are no smaller than sg13g2_buf_4 and no delay cell outside hold repair, whose buffers are meant to be slow
set small_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $small_cells
repair_electrical
repair_timing -setup -skip_last_gasp -repair_tns 100
unset_dont_use $small_cells
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
