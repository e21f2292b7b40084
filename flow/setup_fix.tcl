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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock nets over the fanout limit
# antenna diodes count as loads. on the layout of e99c261 clkbuf_leaf_441_core_clk_regs drove two flops beside
# it and two 470 to 600 um east, whose wire took eight diodes, 12 loads against 8. the sinks more than 150 um
# from the driver of such a net move to a new buffer of the driver's kind beside them, fed from the driver's
# input net, and the net's diodes are removed, so that the reroute repairs antennas on the shorter wires
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
set clock_moves 0
foreach driver [$block getInsts] {
    set output [$driver findITerm X]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || $output eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [net_loads $net] <= 8} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set diodes {}
    set far {}
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[[$sink getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes $sink
        } elseif {[$iterm isInputSignal]} {
            lassign [$sink getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * $dbu} {
                lappend far $iterm
            }
        }
    }
    if {[llength $far] == 0} {
        puts "clock fanout: [$net getName] has [net_loads $net] loads and no far sink"
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name "clock_far_[$driver getName]"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block "${name}_net"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $far_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
        incr clock_moves
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    puts "clock fanout: [llength $far] sinks of [$driver getName] to $name, [llength $diodes] diodes removed"
}
global_connect
puts "clock fanout: $clock_moves sinks moved"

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
