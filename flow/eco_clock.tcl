source flow/settings.tcl

read_db $::env(ECO_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)

proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the gated tree or clock root above a clock net: the output pin of the first driver above it that is not a buffer
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root NULL
    set driver [output_iterm $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
        }
    } elseif {[llength [$net getBTerms]] > 0} {
        set root [[lindex [$net getBTerms] 0] getName]
    }
    set clock_roots($name) $root
    return $root
}

proc is_flop {inst} {
    return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

# far clock sinks
# the tree builder hangs some flops straight on a branch net, 400 to 900 um from the branch buffer. the long wire
# loads the buffer with about 0.3 pF and gives such a flop up to 0.29 ns of slew at the slow corner (0.24 ns at
# the typical corner, where the limit is 0.15 ns), and sizing stops at sg13g2_buf_16. each such flop (over
# 0.16 ns at the slow corner) moves to the nearest net of the same gated tree that has room under the fanout limit
# of 8, and so takes the latency of the flops there:
# - a net whose buffer lies within 150 um of the flop takes the flop where it is;
# - otherwise, when the flop's paths have more than 1.5 ns of setup slack, the flop itself moves beside the
#   nearest such net's flops, and the repair below and the reroute take up its longer data wires;
# - otherwise an sg13g2_buf_4 beside the flop drives it, at the cost of that buffer's delay.
# a buffer halfway along the wire was tried first, but halfway lay inside a macro and the legaliser put it back
# beside the branch buffer; a copy of the branch buffer beside the flop lengthens the branch's input net by the
# same distance, which every sink below that net then pays for. the antenna diodes that the old net has beside
# the flop stay, and hold its wire out there: with any of them taken off, inside or before the incremental
# session, the antenna repair after the route crashed twice in its diode placement (segmentation fault). it names
# new diodes ANTENNA_<n> by a running number, and a name already in use is the likely cause, not confirmed
# {name distance}: the clock net nearest to (x, y) among nets, a dict whose entries start {root driver_x driver_y
# loads}, that has the given root, is not the net own, has room under the fanout limit of 8, and whose driver is
# nearer than limit; {"" limit} when there is none
proc nearest_tree_net {nets root own x y limit} {
    set best ""
    set best_distance $limit
    dict for {name entry} $nets {
        lassign $entry other_root driver_x driver_y loads
        if {$other_root ne $root || $name eq $own || $loads >= 8} {
            continue
        }
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc plan_far_clock_sinks {} {
    set block [ord::get_db_block]
    # clock nets driven by a buffer, with their root, driver place, loads and the centre of their flops
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/X]]} {
            continue
        }
        set loads 0
        set sum_x 0.0
        set sum_y 0.0
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            incr loads
            if {[is_flop [$iterm getInst]]} {
                lassign [pin_location $iterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr flops
            }
        }
        lassign [pin_location [$inst findITerm X]] driver_x driver_y
        set centre [expr {$flops > 0 ? [list [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]] : [list $driver_x $driver_y]}]
        dict set nets [$net getName] [list [clock_root $net] $driver_x $driver_y $loads $centre]
    }
    set plan {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![is_flop [$iterm getInst]] || [get_property $pin slew_max] <= 0.16} {
            continue
        }
        set net [$iterm getNet]
        set root [clock_root $net]
        lassign [pin_location $iterm] x y
        lassign [nearest_tree_net $nets $root [$net getName] $x $y 1e9] best best_distance
        set inst [$iterm getInst]
        set slack 1e9
        foreach other [get_pins -of_objects [$pin instance]] {
            if {[get_property $other direction] eq "output" || [get_property $other name] in {D SCD}} {
                set value [get_property $other slack_max]
                if {[string is double -strict $value]} {
                    set slack [expr {min($slack, $value)}]
                }
            }
        }
        if {$best ne "" && $best_distance <= 150.0} {
            set action join
        } elseif {$best ne "" && $slack > 1.5} {
            set action move
        } else {
            set action buffer
        }
        if {$action ne "buffer"} {
            set entry [dict get $nets $best]
            dict set nets $best [lreplace $entry 3 3 [expr {[lindex $entry 3] + 1}]]
        }
        lappend plan [list $action $pin [$net getName] $best $best_distance $slack]
    }
    return [list $plan $nets]
}

proc rehang_far_clock_sinks {plan nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {join 0 move 0 buffer 0}
    foreach step $plan {
        lassign $step action pin old_name new_name distance slack
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        switch $action {
            join {
                $iterm disconnect
                $iterm connect [$block findNet $new_name]
                puts [format "far clock sink: %s from %s to %s, %.0f um from its buffer" $inst_name $old_name \
                    $new_name $distance]
            }
            move {
                lassign [lindex [dict get $nets $new_name] 4] x y
                $iterm disconnect
                $iterm connect [$block findNet $new_name]
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                puts [format "far clock sink: %s moved to the flops of %s at (%.0f, %.0f), %.0f um from its old buffer, setup slack %.3f ns" \
                    $inst_name $new_name $x $y $distance $slack]
            }
            buffer {
                lassign [pin_location $iterm] x y
                insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                    -location [list $x $y] -buffer_name clock_sink_buffer -net_name clock_sink_net
                puts [format "far clock sink: %s gets its own buffer on %s" $inst_name $old_name]
            }
        }
        dict incr counts $action
    }
    puts [format "far clock sinks: %d joined a nearer net of their tree, %d moved beside one, %d buffered" \
        [dict get $counts join] [dict get $counts move] [dict get $counts buffer]]
}

# fanout after the antenna repair
# the antenna repair after the route adds diodes, which count against the fanout limit of 8. on the fifth pass's
# first clock round it put two more diodes on a 1,350 um net whose buffer already drove four gates and four
# diodes, and the final report read a fanout of 10. a buffer at the centre of the farther half of such a net's
# gates takes them over, and the changed nets are routed once more
proc fanout_violations {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$loads > 8 && $driver ne "NULL"} {
            if {[string match *tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [sta::is_clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]} {
                puts "fanout: clock net [$net getName] has $loads pins, left alone"
                continue
            }
            lappend found $driver
        }
    }
    return $found
}

proc split_fanout {drivers} {
    foreach driver $drivers {
        lassign [pin_location $driver] driver_x driver_y
        set gates {}
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lassign [pin_location $iterm] x y
                lappend gates [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
            }
        }
        set far [lrange [lsort -real -decreasing -index 0 $gates] 0 [expr {([llength $gates] + 1) / 2 - 1}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach gate $far {
            lassign $gate distance iterm x y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $driver_pin]] -load_pins $pins \
            -location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] \
            -buffer_name fanout_split -net_name fanout_split_net
        puts [format "fanout: %s drove %d pins, %d gates move to a buffer" [get_full_name $driver_pin] \
            [llength [[$driver getNet] getITerms]] [llength $far]]
    }
}

# schedule tail
# the skew schedule caps unscheduled core_clk sinks at 2.85 ns and puts the flops that drive the macros 0 to
# 0.25 ns after the mean of the unscheduled sinks. on the fifth pass the latest unscheduled sinks (2.877 ns) were
# the interpolator's column flops of channel 1, below a clock gate whose tree root lies 287 um away: the
# functional round gave the gate a sg13g2_buf_16 beside it to drive that wire, and the buffer cost the whole
# gated tree 0.16 ns. three flops that drive the macros, below one line-buffer hold gate, were 14 to 17 ps past
# their window. both are taken up here from the latencies on the extracted wires, without derate
proc nominal_sink_latencies {} {
    return [dict map {pin entry} [sink_latencies [clock_sinks]] {list [lindex $entry 0] [expr {[lindex $entry 1] / 1.05}]}]
}

proc schedule_classes {latencies} {
    set late {}
    foreach pin [late_driver_clock_pins] {
        dict set late [get_full_name $pin] 1
    }
    set port {}
    foreach pin [port_register_clock_pins] {
        dict set port [get_full_name $pin] 1
    }
    set macro {}
    foreach pin [macro_clock_pins] {
        dict set macro [get_full_name $pin] 1
    }
    set classes {}
    dict for {pin entry} $latencies {
        set name [get_full_name $pin]
        if {[lindex $entry 0] ne "core_clk"} {
            continue
        }
        if {[dict exists $macro $name]} {
            dict set classes $name macro
        } elseif {[dict exists $late $name]} {
            dict set classes $name late
        } elseif {[dict exists $port $name]} {
            dict set classes $name port
        } else {
            dict set classes $name core
        }
    }
    return $classes
}

# a clock gate whose tree holds an unscheduled sink over 2.80 ns (the rounds' window, 50 ps inside the cap), and
# which drives its tree's root buffer only through the functional round's gate buffer, moves beside that root
# buffer, and the gate buffer goes. the gate's clock input stays on its net, and its enable must have 1.5 ns of
# setup slack, for their longer wires
proc pull_clock_gates {latencies classes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gates {}
    dict for {pin entry} $latencies {
        set name [get_full_name $pin]
        if {![dict exists $classes $name] || [dict get $classes $name] ni {core port} || [lindex $entry 1] <= 2.80} {
            continue
        }
        set root [clock_root [[sta::sta_to_db_pin $pin] getNet]]
        if {[regexp {^(.*)/GCLK$} $root -> gate_name]} {
            dict set gates $gate_name 1
        }
    }
    set pulled 0
    foreach gate_name [dict keys $gates] {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL" || ![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
            continue
        }
        set gclk_net [[$gate findITerm GCLK] getNet]
        set buffer NULL
        set others 0
        foreach iterm [$gclk_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match clock_gate_buffer* [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr others
            }
        }
        if {$buffer eq "NULL" || $others > 0} {
            puts "clock gate $gate_name: no gate buffer of its own, left alone"
            continue
        }
        set enable_slack [get_property [get_pins $gate_name/GATE] slack_max]
        if {![string is double -strict $enable_slack] || $enable_slack <= 1.5} {
            puts "clock gate $gate_name: enable slack $enable_slack ns, left alone"
            continue
        }
        set buffer_net [[$buffer findITerm X] getNet]
        set root_buffer NULL
        foreach iterm [$buffer_net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set root_buffer [$iterm getInst]
            }
        }
        if {$root_buffer eq "NULL"} {
            puts "clock gate $gate_name: no root buffer below its gate buffer, left alone"
            continue
        }
        lassign [pin_location [$root_buffer findITerm A]] x y
        lassign [pin_location [$gate findITerm GCLK]] old_x old_y

        # the gate buffer goes: its loads and diodes join the gate's own net
        set buffer_name [$buffer getName]
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        foreach iterm [$buffer_net getITerms] {
            $iterm disconnect
            $iterm connect $gclk_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        # the gate and the diodes of its own net move beside the root buffer
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        foreach iterm [$gclk_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            }
        }

        # the gate's clock input stays on its own net, whose wire the move lengthens. the first version joined the
        # nearest net of the same tree whose flops were no later than those of the old net; the old net drove
        # clock gates only, so any net passed, and the gate went behind two pad buffers, 1.25 ns later
        set clock_input "stays on [[[$gate findITerm CLK] getNet] getName]"
        puts [format "clock gate %s: moved %.0f um to its root buffer %s, %s dropped, enable slack %.3f ns, clock input %s" \
            $gate_name [expr {abs($x - $old_x) + abs($y - $old_y)}] [$root_buffer getName] $buffer_name $enable_slack $clock_input]
        incr pulled
    }
    puts "clock gates: $pulled moved beside their root buffer"
}

# a flop that drives a macro and is clocked more than 0.23 ns after the core mean (20 ps inside its window, of
# which the gate move above takes about 5 ps by making the mean earlier) joins the nearest net of its gated tree
# whose buffer lies within 150 um, that has room under the fanout limit, and whose flops sit 0.05 to 0.18 ns
# after the mean
proc rehang_late_sinks {latencies classes} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    dict for {pin entry} $latencies {
        set name [get_full_name $pin]
        if {[dict exists $classes $name] && [dict get $classes $name] eq "core"} {
            set sum [expr {$sum + [lindex $entry 1]}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    # flop latencies on each clock net
    set net_range {}
    dict for {pin entry} $latencies {
        set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
        set time [lindex $entry 1]
        if {[dict exists $net_range $net_name]} {
            lassign [dict get $net_range $net_name] low high
            dict set net_range $net_name [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
            dict set net_range $net_name [list $time $time]
        }
    }
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || ![dict exists $net_range [$net getName]]} {
            continue
        }
        lassign [dict get $net_range [$net getName]] low high
        if {$low < $mean + 0.05 || $high > $mean + 0.18} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr loads
            }
        }
        lassign [pin_location [$inst findITerm X]] x y
        dict set candidates [$net getName] [list [clock_root $net] $x $y $loads]
    }
    set joined 0
    set left 0
    dict for {pin entry} $latencies {
        set name [get_full_name $pin]
        if {![dict exists $classes $name] || [dict get $classes $name] ne "late" || [lindex $entry 1] <= $mean + 0.23} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set root [clock_root $net]
        lassign [pin_location $iterm] x y
        lassign [nearest_tree_net $candidates $root [$net getName] $x $y 150.0] best best_distance
        if {$best eq ""} {
            puts [format "late clock sink: %s at %+.3f ns from the mean, no net of its tree in reach" $name \
                [expr {[lindex $entry 1] - $mean}]]
            incr left
            continue
        }
        set candidate [dict get $candidates $best]
        dict set candidates $best [lreplace $candidate 3 3 [expr {[lindex $candidate 3] + 1}]]
        $iterm disconnect
        $iterm connect [$block findNet $best]
        puts [format "late clock sink: %s at %+.3f ns from the mean, from %s to %s (%+.3f to %+.3f), %.0f um from its buffer" \
            $name [expr {[lindex $entry 1] - $mean}] [$net getName] $best \
            [expr {[lindex [dict get $net_range $best] 0] - $mean}] [expr {[lindex [dict get $net_range $best] 1] - $mean}] \
            $best_distance]
        incr joined
    }
    puts [format "late clock sinks: %d joined an earlier net of their tree, %d left (core mean %.3f ns)" $joined $left $mean]
}

puts "functional mode before the clock round"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]

# clock round
# mends the clock-pin slew that the earlier rounds leave, then repairs the
# functional mode once more, with the scan enable free so that the shift paths keep their hold repair. delay
# cells and the weakest buffers serve only hold here: a hold repair had turned a fanout buffer on a 1,657 um net
# into sg13g2_dlygate4sd3_1, whose load limit is half that of the buffer, and loads are checked again after hold
global_route -start_incremental
set latencies [nominal_sink_latencies]
set classes [schedule_classes $latencies]
lassign [plan_far_clock_sinks] plan nets
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
rehang_far_clock_sinks $plan $nets
pull_clock_gates $latencies $classes
rehang_late_sinks $latencies $classes
repair_electrical
repair_timing -setup -skip_last_gasp -repair_tns 100
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
report_check_types -max_capacitance -max_slew -violators

reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"

set over [fanout_violations]
puts "fanout: [llength $over] nets over 8 pins after the antenna repair"
if {[llength $over] > 0} {
    set before [connection_snapshot]
    set cells_before [llength [[ord::get_db_block] getInsts]]
    global_route -start_incremental
    split_fanout $over
    reroute_changes $before $stage_dir "[expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
    puts "fanout: [llength [fanout_violations]] nets over 8 pins after the second route"
}
write_db $stage_dir/adonara_sc.odb
