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
        set best ""
        set best_distance 1e9
        dict for {name entry} $nets {
            lassign $entry other_root driver_x driver_y loads
            if {$other_root ne $root || $name eq [$net getName] || $loads >= 8} {
                continue
            }
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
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
lassign [plan_far_clock_sinks] plan nets
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
rehang_far_clock_sinks $plan $nets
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
