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

# setup again, with the round's new nets given wires
# the nets that the round made have no extracted wires, so their drivers were judged at their pins' load alone:
# on flow cc2abee a delay cell that the hold repair hung on csr_awaddr[3]'s input buffer drove 0.076 pF once
# routed (1.32 ns) and left that cfg_clk path at -0.016 ns. Each new net now carries its pins' half perimeter
# at 0.20 fF/um (the kit's Metal2 and Metal3 give 0.17 and 0.18), and setup is repaired once more with the
# round's hold cells untouched and the small cells barred as above
proc load_new_nets {before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set total 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $before nets [$net getName]]} {
            continue
        }
        set box [$net getTermBBox]
        set wire [expr {0.20e-3 * ([$box dx] + [$box dy]) / double($dbu)}]
        set_load $wire [get_nets [$net getName]]
        incr count
        set total [expr {$total + $wire}]
    }
    puts [format "new nets: %d given %.3f pF of wire in all" $count $total]
}
load_new_nets $before
set hold_cells [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before cells [$inst getName]] || ![string match hold* [$inst getName]]} continue
    $inst getName
}]]
puts "hold cells of the round: [llength $hold_cells]"
report_worst_slack -max -digits 3
if {[llength $hold_cells] > 0} {
    set_dont_touch $hold_cells
}
set_dont_use $small_cells
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
unset_dont_use $small_cells
if {[llength $hold_cells] > 0} {
    unset_dont_touch $hold_cells
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
