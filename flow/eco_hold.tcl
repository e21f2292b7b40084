source flow/settings.tcl

read_db $::env(ECO_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)

puts "shift mode after the clock round"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]

# shift hold
# the closing and clock rounds repair the functional mode, in which cfg_clk carries its divider's source latency.
# in shift mode cfg_clk launches up to 0.45 ns earlier against core_clk, so their edits can leave a cfg to core
# path short there: on the rebuild, one missed hold by 17 ps at the fast corner. only hold is repaired, and its
# buffers land on paths whose functional setup has nanoseconds to spare
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
