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

# what the global route's repair and the clock trim left
# the clock schedule was trimmed and rerouted in the session before (flow/eco_clock.tcl) and extracted again, so
# this round sees the tree as routed; the clock drivers are sized again for the trim's new loads, which keeps
# the extracted wires valid
global_route -start_incremental
repair_clock_drivers

# weak drivers
# the repairs before routing put sg13g2_buf_1 on nets that they judged on estimates, and routed, such buffers drove
# 0.14 to 0.34 pF at 1.0 to 1.6 ns each: four of them on one line-buffer data input (issue_phase[2] to u_lb_c1_f1
# A_DIN[45]) read -0.156 ns on the fourth trial of this round, one over its 0.30 pF limit, while the round, which
# had buffered those nets and so lost their extracted wires, judged the path met. so before any change, while
# every net carries its extracted wires, a one- or two-drive buffer or inverter whose output slews more than
# 0.6 ns at the slow corner takes the 4 drive, and the 8 drive past 1.2 ns, in place
proc size_weak_drivers {} {
    set sized 0
    foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_1 || ref_name =~ sg13g2_buf_2 || ref_name =~ sg13g2_inv_1 || ref_name =~ sg13g2_inv_2"] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[sta::is_clock $output]} {
            continue
        }
        set slew [get_property $output slew_max]
        if {![string is double -strict $slew] || $slew <= 0.6} {
            continue
        }
        regexp {^(sg13g2_(?:buf|inv))_} [get_property $cell ref_name] -> family
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        $inst swapMaster [[ord::get_db] findMaster [expr {$slew > 1.2 ? "${family}_8" : "${family}_4"}]]
        incr sized
    }
    puts "weak drivers: $sized sized up"
}
size_weak_drivers

# slew, capacitance and fanout, then setup, then hold at both corners
# the repairs size the buffers they add on nets that have no wires yet, and with no round after this one a
# sg13g2_buf_1 from repair_design drove 0.19 pF once routed and broke setup by 1.47 ns. with the two smallest
# buffers barred it took sg13g2_dlygate4sd3_1 for fanout buffers (1.6 ns on 0.23 pF), so new and resized cells
# are no smaller than sg13g2_buf_4 and no delay cell outside hold repair, whose buffers are meant to be slow
set small_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $small_cells
repair_electrical

# new nets
# the nets that the round makes have no extracted wires, so their drivers are judged at their pins' load alone:
# on flow cc2abee a delay cell that the hold repair hung on csr_awaddr[3]'s input buffer drove 0.076 pF once
# routed (1.32 ns) and left that cfg_clk path at -0.016 ns. Each new net carries its pins' half perimeter at
# 0.20 fF/um (the kit's Metal2 and Metal3 give 0.17 and 0.18), before the hold repair as well as after it: on
# the second trial of this round a wire buffer that repair_design put on scan_in[2]'s net was unloaded when the
# hold repair ran, and that scan input read -0.035 ns of hold once routed. a net whose pins the round changes
# loses its extracted wires as well: on the third trial a macro-pin buffer cut the 0.18 pF net of a global-route
# wire buffer (sg13g2_buf_1) short of a line-buffer data input, the round judged that buffer unloaded, and the
# path read -0.226 ns once routed against +0.197 ns in the round; so changed nets carry the same estimate
proc load_new_nets {before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set total 0.0
    set now [dict get [connection_snapshot] nets]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || ([dict exists $before nets $name]
            && [dict get $before nets $name] eq [dict get $now $name])} {
            continue
        }
        set box [$net getTermBBox]
        set wire [expr {0.20e-3 * ([$box dx] + [$box dy]) / double($dbu)}]
        set_load $wire [get_nets [$net getName]]
        incr count
        set total [expr {$total + $wire}]
    }
    puts [format "new and changed nets: %d given %.3f pF of wire in all" $count $total]
}

# drivers of constant nets
# repair_design leaves a net that case analysis holds constant in every mode: test_mode's inverter, an
# sg13g2_inv_1, drove 14 loads over 0.34 pF of wire and gave 15 pins 2.62 ns of slew at the slow corner against
# the library's 2.51 ns on the clean run of 50d9b21 and again on this flow's first trim. an inverter or buffer
# that still drives a slew violation after the repair is sized to the 8 drive, in place, which keeps its wires
proc size_violating_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set sized 0
    foreach name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $name]
        if {[regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [[$inst getMaster] getName] -> family size] && $size < 8} {
            $inst swapMaster [[ord::get_db] findMaster ${family}_8]
            incr sized
        }
    }
    puts "slew drivers: [dict size $drivers] drivers of slew violations left, $sized sized to the 8 drive"
}
size_violating_drivers
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin 0.10
unset_dont_use $small_cells
load_new_nets $before

# hold in both modes
# in scan shift cfg_clk is core_clk at the pin, without the divider's early source latency of 0.15 ns, so a cfg_clk
# to core_clk path has 0.15 ns less hold there than in operation: on the clean run of 50d9b21 every such miss read
# 0.15 ns worse in shift (-0.220 against -0.070 ns at the fast corner). the functional session takes those paths
# with that much more hold uncertainty; other shift paths run through the scan inputs, which the functional timing
# already times with scan_en free
set_clock_uncertainty -hold [expr {0.05 + 0.15}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the margin
# with 0.05 ns the first run of this round left one scan link at -0.008 ns and nine endpoints under 0.05 ns once
# rerouted and extracted, and on the clean run of 50d9b21 the sign-off's hold read 0.041 ns below the final
# stage's report (-0.070 against -0.029 ns, functional, fast), so the round repairs to 0.10 ns.
# setup margins: the second trial's final report lost 0.18 ns against the round's estimate on a line-buffer data
# input behind the global route's sg13g2_buf_1 wire buffers (-0.125 ns) and 0.10 ns on a csr_awaddr path behind a
# hold cell (-0.046 ns), so setup is repaired to 0.10 ns and the hold repair keeps 0.15 ns of setup
repair_timing -hold -hold_margin 0.10 -setup_margin 0.15 -max_buffer_percent 8

# setup again, with the hold cells' nets given wires too, the hold cells untouched and the small cells barred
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
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100 -setup_margin 0.10
unset_dont_use $small_cells
if {[llength $hold_cells] > 0} {
    unset_dont_touch $hold_cells
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# incremental route, keeping its overflow for the detailed router (flow/eco_congestion.tcl)
source flow/eco_congestion.tcl
reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
