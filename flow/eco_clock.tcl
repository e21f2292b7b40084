source flow/settings.tcl

read_db $::env(DETAIL_ROUTE_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
source flow/clock_schedule.tcl
set stage_dir $::env(STAGE_DIR)

# clock trim on the extracted tree
# the ECO round used to trim the clock schedule and repair the data paths in one session, and its reroute of the
# trimmed clock nets was not extracted again: on the clean run of 50d9b21 it bypassed 150 delay buffers, its own
# hold estimate read +0.050 ns, and the final extraction read -0.029 ns (functional) and -0.179 ns (shift) on
# cfg_clk to core_clk paths, with one clock pin at 227 ps of slew. so the clock is trimmed and rerouted first,
# in a session of its own, the result is extracted again, and the data round repairs against that tree
puts "before the clock trim"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]

# far clock sinks
# a clock buffer that is already sg13g2_buf_16 and still gives flops more than 0.15 ns of clock slew at the slow
# corner drives a long, detoured wire: on this flow's first trim, clock_delay46073 drove four flops of the c0_f1
# line-buffer port over 0.31 pF of routed wire, one of them 430 um from the rest, and that flop's clock pin read
# 265 ps at the typical corner in sign-off's clock check (at most 150 ps). so the flops over 0.15 ns move behind
# an sg13g2_buf_8 at their centre, which the reroute below gives a short wire of its own. the new buffer hangs on
# the net ahead of the slow one, beside it, where a buffer drives that net and it has room within IHP's fanout
# limit of 8: behind the slow one, on the clean run of 21bfb2f, it made flops of the c0_f0 line-buffer port up
# to 3.027 ns with the late derate, 0.17 ns later than the rest of their leaf and over the specification's
# 3.0 ns. where the new buffer must go behind the slow one, only flops over 0.18 ns move (about 139 ps at the
# typical corner): that split had moved a flop of 0.160 ns. the split comes after the schedule's trim, which
# otherwise judged the new nets without wires and padded six flops of the c1_f1 port to 3.030 ns in a trial on
# that run's detailed route
set far_buffers 0
proc split_far_clock_sinks {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets 0
    set moved 0
    set beside 0
    foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {![sta::is_clock $output]} {
            continue
        }
        set far {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input && name == CLK"] {
            if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]
                && [get_property $pin slew_max] > 0.15} {
                lappend far $pin
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set xs [lmap pin $far {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]
        set ys [lmap pin $far {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set block [ord::get_db_block]
        set slow [sta::sta_to_db_inst $cell]
        set feed [[$slow findITerm A] getNet]
        set feed_loads 0
        set feed_driver ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isInputSignal]} {
                incr feed_loads
            } elseif {[$iterm isOutputSignal]} {
                set feed_driver [[[$iterm getInst] getMaster] getName]
            }
        }
        set beside_room [expr {[string match sg13g2_buf_* $feed_driver] && $feed_loads < 8}]
        if {!$beside_room} {
            set far [lmap pin $far {expr {[get_property $pin slew_max] > 0.18 ? $pin : [continue]}}]
            if {[llength $far] == 0} {
                continue
            }
            set xs [lmap pin $far {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]
            set ys [lmap pin $far {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        }
        if {$beside_room} {
            incr ::far_buffers
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clock_far_$::far_buffers"]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "clock_far_net_$::far_buffers"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $net
            foreach pin $far {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $net
            }
            incr beside
        } else {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $output]] -load_pins $far \
                -location [list $x $y] -buffer_name clock_far -net_name clock_far_net
        }
        incr nets
        incr moved [llength $far]
    }
    puts "far clock sinks: $moved flops on $nets nets moved behind a buffer, $beside of those buffers beside the slow one"
}

# late sinks
# a core_clk sink still past 2.80 ns without derate after the trim has no delay buffer left above it that the
# rest could spare, and 2.857 ns is the specification's 3.0 ns with the late derate. so each sg13g2_buf_8 among
# the four clock drivers above such a sink, up to its clock gate, becomes sg13g2_buf_16, in place, which keeps
# its wires: in a trial of this trim on the detailed route of the clean run of 21bfb2f, one c0_f1 port flop
# stayed at 3.008 ns with the late derate, below a clock_split sg13g2_buf_8 with eight loads
proc speed_late_sinks {} {
    set late 0
    set sized {}
    dict for {pin entry} [nominal_latencies [clock_sinks]] {
        lassign $entry clock time
        if {$clock ne "core_clk" || $time <= 2.80} {
            continue
        }
        incr late
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                break
            }
            if {[[$driver getMaster] getName] eq "sg13g2_buf_8"} {
                dict set sized [$driver getName] $driver
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    dict for {name inst} $sized {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    }
    puts "late sinks: $late core_clk sinks past 2.80 ns, [dict size $sized] sg13g2_buf_8 above them made sg13g2_buf_16"
}

global_route -start_incremental
repair_clock_drivers
balance_clock_schedule
speed_late_sinks
split_far_clock_sinks

file mkdir $stage_dir/clock
reroute_changes $before $stage_dir/clock "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc_clock.odb
