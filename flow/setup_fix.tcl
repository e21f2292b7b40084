source flow/settings.tcl

read_db $::env(ROUTED_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)

puts "before the setup fix"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# slew and capacitance on the extracted wires
# on the layout of e99c261 a sg13g2_nand2_1 drove a net of 1.0 by 1.3 mm with eight antenna diodes on it at
# 4.67 ns of slew against 2.51 ns. the data round judged it before its last antenna round
set small_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $small_cells
repair_electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators

# setup on the extracted wires
# the data round judges the nets it changes by estimates, and on the layout of e99c261 its extraction read
# -0.171 ns where its estimate read +0.096 ns, on paths from channel 0's shadow line width through the skip
# decision into the pass registers. the cells on such paths are sized in place, with no buffer added or removed
# and no pins swapped, so every net keeps its extracted wires; a swap leaves the two nets without their
# parasitics, and a trial that swapped four pins read +0.107 ns in the session and -0.144 ns once extracted
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp \
    -repair_tns 100 -setup_margin 0.10
unset_dont_use $small_cells
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# hold kept
# faster cells on the setup paths take hold from the paths that share them, so hold is repaired to the data
# round's margin while keeping the setup just gained
repair_timing -hold -hold_margin 0.10 -setup_margin 0.05 -max_buffer_percent 8
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/eco_congestion.tcl
reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
