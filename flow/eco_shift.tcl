source flow/settings.tcl

read_db $::env(ECO_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)

puts "shift mode before the ECO"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]

# shift paths
# the shift clocks have no divider between core_clk and cfg_clk, so cfg_clk launches up to 0.45 ns earlier
# against core_clk than in the functional mode, and the data pins behind the scan muxes are still timed
global_route -start_incremental
repair_clock_drivers
repair_electrical
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
