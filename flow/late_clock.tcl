source flow/settings.tcl

read_db $::env(ROUTED_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
source flow/clock_schedule.tcl
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts "before the late clock sinks"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# limits
# the ECO rounds after the clock trim reroute clock nets and hang new buffers behind leaves, so core_clk sinks
# can end past the specification's 3.0 ns with the late derate (2.857 ns without). sinks past 2.83 ns are
# moved, because the reroute of the resized buffers' nets made three coefficient flops 21 ps later than the
# sizing had estimated in a trial at 2.84 ns (3.003 ns derated). the unscheduled sinks are held within
# 0.55 ns of the earliest of them. every sink that moves costs hold on the paths that it launches, so the
# touch-up takes no more than the limit asks
set latest_allowed 2.83
set unscheduled_spread 0.55

set port_set [pin_set [port_register_clock_pins]]
set late_set [pin_set [late_driver_clock_pins]]
set macro_set [pin_set [macro_clock_pins]]
set class {}
foreach pin [clock_sinks] {
    if {[dict exists $macro_set $pin]} {
        dict set class $pin macro
    } elseif {[dict exists $late_set $pin]} {
        dict set class $pin late
    } elseif {[dict exists $port_set $pin]} {
        dict set class $pin port
    } else {
        dict set class $pin core
    }
}

proc core_latencies {} {
    set latency {}
    dict for {pin entry} [nominal_latencies [clock_sinks]] {
        if {[lindex $entry 0] eq "core_clk"} {
            dict set latency $pin [lindex $entry 1]
        }
    }
    return $latency
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# clock cells from the sink up to the clock pin
proc drivers_above {pin} {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        lappend chain $driver
        set input [clock_input $driver]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $chain
}

# the nearest clock gate above a cell, or the clock net at the pin, which a sink must keep to keep its enable
proc gating_root {inst} {
    foreach driver [lrange [drivers_above_inst $inst] 1 end] {
        if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
    }
    return core_clk
}

proc drivers_above_inst {inst} {
    set chain [list $inst]
    set input [clock_input $inst]
    while {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL"} {
            break
        }
        lappend chain $driver
        set input [clock_input $driver]
    }
    return $chain
}

# {low high} without derate for a sink of this class, given the core mean and the earliest unscheduled sink
proc sink_limits {kind mean earliest} {
    global latest_allowed unscheduled_spread
    switch $kind {
        core {return [list 2.30 [expr {min($latest_allowed, $earliest + $unscheduled_spread)}]]}
        port {return [list 2.64 [expr {min($latest_allowed, $earliest + $unscheduled_spread)}]]}
        late {return [list $mean $latest_allowed]}
        macro {return [list [expr {$mean - 0.80}] [expr {$mean - 0.50}]]}
    }
}

proc unscheduled_stats {latency} {
    global class
    set sum 0.0
    set count 0
    set earliest 1e9
    dict for {pin time} $latency {
        if {[dict get $class $pin] in {core port}} {
            set sum [expr {$sum + $time}]
            incr count
            set earliest [expr {min($earliest, $time)}]
        }
    }
    return [list [expr {$sum / $count}] $earliest]
}

proc late_sinks {latency} {
    global class
    lassign [unscheduled_stats $latency] mean earliest
    set late {}
    dict for {pin time} $latency {
        if {$time > [lindex [sink_limits [dict get $class $pin] $mean $earliest] 1]} {
            lappend late [list $pin $time]
        }
    }
    return [lsort -real -decreasing -index 1 $late]
}

# sinks below each clock cell
proc sinks_below {latency} {
    set below {}
    foreach pin [dict keys $latency] {
        foreach driver [drivers_above $pin] {
            dict lappend below [$driver getName] $pin
        }
    }
    return $below
}

puts [format "late clock sinks: %d core_clk sinks over their limit before the touch-up" \
    [llength [late_sinks [core_latencies]]]]

# drivers above late sinks
# a clock buffer above a late sink goes up a size, in place, nearest the sink first, clock gates passed. the
# sizing is kept only where the sink gains at least 5 ps and no sink below the buffer falls under its class's
# floor (2.30 ns unscheduled, 2.64 ns port registers, the core mean for macro-driving flops). a buffer with a
# single load is passed over, since a larger one there only loads the net ahead
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set refused {}
set sized 0
for {set round 1} {$round <= 4} {incr round} {
    set latency [core_latencies]
    lassign [unscheduled_stats $latency] mean earliest
    set below [sinks_below $latency]
    set changed 0
    foreach entry [late_sinks $latency] {
        set pin [lindex $entry 0]
        set limit [lindex [sink_limits [dict get $class $pin] $mean $earliest] 1]
        set now [lindex [dict get [nominal_latencies [list $pin]] $pin] 1]
        if {$now <= $limit} {
            continue
        }
        foreach driver [drivers_above $pin] {
            set master [[$driver getMaster] getName]
            set name [$driver getName]
            if {![dict exists $larger $master] || [dict exists $refused $name]
                || [load_count [[$driver findITerm X] getNet]] < 2} {
                continue
            }
            set subtree [dict get $below $name]
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            set after [nominal_latencies $subtree]
            set gain [expr {$now - [lindex [dict get $after $pin] 1]}]
            set floor_ok 1
            foreach other $subtree {
                if {[lindex [dict get $after $other] 1] < [lindex [sink_limits [dict get $class $other] $mean $earliest] 0]} {
                    set floor_ok 0
                    break
                }
            }
            if {$gain >= 0.005 && $floor_ok} {
                puts [format "late clock sinks: %s %s to %s, %.3f ns earlier for %s, %d sinks below" $name $master \
                    [dict get $larger $master] $gain [get_full_name $pin] [llength $subtree]]
                incr sized
                incr changed
                break
            }
            $driver swapMaster [[ord::get_db] findMaster $master]
            dict set refused $name 1
        }
    }
    if {$changed == 0} {
        break
    }
}

# sinks moved to an earlier driver
# a sink still late hangs behind a buffer at the far end of a long leaf wire. it moves to a clock buffer of
# its own gated tree within 500 um that has room within IHP's fanout limit of 8 and drives its loads at under
# 0.10 ns of slew. the estimate is the buffer's output arrival, 15 ps for the added load and 0.10 ns for each
# square millimetre of distance, as the extracted leaf wires gave (62 ps over 776 um behind a sg13g2_buf_16).
# of the buffers whose estimate lies within the sink's limits the latest is taken, so that the sink moves no
# further than it must. a buffer left without a load is removed
set clock_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"
        && [sta::is_clock [get_pins [$inst getName]/X]]} {
        lappend clock_buffers $inst
    }
}
set latency [core_latencies]
lassign [unscheduled_stats $latency] mean earliest
set moved 0
set removed 0
foreach entry [late_sinks $latency] {
    lassign $entry pin now
    lassign [sink_limits [dict get $class $pin] $mean $earliest] low high
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set old_net [$iterm getNet]
    set old_driver [driver_of $old_net]
    set root [expr {[string match sg13g2_slgcp* [[$old_driver getMaster] getName]] ? [$old_driver getName] : [gating_root $old_driver]}]
    set best NULL
    set best_time 0.0
    foreach buffer $clock_buffers {
        if {$buffer eq $old_driver} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
        set net [[$buffer findITerm X] getNet]
        if {$distance > 500 || [load_count $net] >= 8 || [gating_root $buffer] ne $root} {
            continue
        }
        set output [get_pins [$buffer getName]/X]
        set slew 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
        if {$slew >= 0.10} {
            continue
        }
        set estimate [expr {[lindex [dict get [nominal_latencies [list $output]] $output] 1] + 0.015 + 0.10e-6 * $distance * $distance}]
        if {$estimate >= $low && $estimate <= $high && $estimate > $best_time} {
            set best $buffer
            set best_time $estimate
        }
    }
    if {$best eq "NULL"} {
        puts [format "late clock sinks: %s at %.3f ns has no driver within 500 um that meets its limit" \
            [get_full_name $pin] $now]
        continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    puts [format "late clock sinks: %s from %s to %s, %.3f ns estimated against %.3f ns" [get_full_name $pin] \
        [$old_driver getName] [$best getName] $best_time $now]
    incr moved
    if {[load_count $old_net] == 0 && [string match sg13g2_buf_* [[$old_driver getMaster] getName]]} {
        set index [lsearch -exact $clock_buffers $old_driver]
        set clock_buffers [lreplace $clock_buffers $index $index]
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
        incr removed
    }
}

# late branches fed nearer their gate
# the slew ECO and the data round can leave a gated tree's far end behind a long feed: on the layout of 5b9287c
# three c0_f0 port flops stayed 2.915 ns late behind a leaf buffer 780 um from its feed, and a c1_f0 port flop
# 3.120 ns behind a slew buffer at the end of a 1.5 mm detour on Metal2 and Metal3, with no driver within 500 um
# that the estimate above accepts. so the highest buffer above a late sink whose sinks are all late takes its
# input from another buffer of the same gated tree, at any distance, with the same estimate for the new arrival
# at its input, which moves every sink below by the same amount. of the buffers that keep every sink within its
# limits, and the latest 50 ps below its upper limit for the error of an estimate over such a distance, the
# latest is taken. an earlier clock costs hold on the paths that the sinks launch and setup on those
# that they capture, so a branch moves only where both keep the whole shift, taken as it is at the slow corner,
# plus 30 ps
proc branch_slack {pins direction property} {
    set worst 1e9
    foreach pin $pins {
        foreach other [get_pins -of_objects [$pin instance] -filter "direction == $direction"] {
            set slack [get_property $other $property]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

set latency [core_latencies]
lassign [unscheduled_stats $latency] mean earliest
set below [sinks_below $latency]
set late_now {}
foreach entry [late_sinks $latency] {
    dict set late_now [lindex $entry 0] 1
}
set handled {}
set fed 0
foreach entry [late_sinks $latency] {
    lassign $entry pin now
    if {[dict exists $handled $pin]} {
        continue
    }
    set branch NULL
    foreach driver [drivers_above $pin] {
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set only_late 1
        foreach other [dict get $below [$driver getName]] {
            if {![dict exists $late_now $other]} {
                set only_late 0
                break
            }
        }
        if {!$only_late} {
            break
        }
        set branch $driver
    }
    if {$branch eq "NULL"} {
        puts [format "late clock sinks: %s at %.3f ns has no buffer above it that drives late sinks only" \
            [get_full_name $pin] $now]
        continue
    }
    set subtree [dict get $below [$branch getName]]
    foreach other $subtree {
        dict set handled $other 1
    }
    set input [$branch findITerm A]
    set input_pin [get_pins [$branch getName]/A]
    set arrival [lindex [dict get [nominal_latencies [list $input_pin]] $input_pin] 1]
    set old_net [$input getNet]
    set old_driver [driver_of $old_net]
    set root [gating_root $branch]
    lassign [$input getAvgXY] ok x y
    set hold [branch_slack $subtree output slack_min]
    set setup [branch_slack $subtree input slack_max]
    set best NULL
    set best_time 0.0
    foreach buffer $clock_buffers {
        if {$buffer eq $old_driver || $buffer eq $branch || [lsearch -exact [drivers_above_inst $buffer] $branch] >= 0} {
            continue
        }
        set net [[$buffer findITerm X] getNet]
        if {[load_count $net] >= 8 || [gating_root $buffer] ne $root} {
            continue
        }
        set output [get_pins [$buffer getName]/X]
        set slew 0.0
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $load slew_max])}]
        }
        if {$slew >= 0.10} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
        set estimate [expr {[lindex [dict get [nominal_latencies [list $output]] $output] 1] + 0.015 + 0.10e-6 * $distance * $distance}]
        set shift [expr {$estimate - $arrival}]
        if {$shift >= 0.0 || $hold < 0.030 - $shift || $setup < 0.030 - $shift || $estimate <= $best_time} {
            continue
        }
        set fits 1
        foreach other $subtree {
            lassign [sink_limits [dict get $class $other] $mean $earliest] low high
            set time [expr {[dict get $latency $other] + $shift}]
            if {$time < $low || $time > $high - 0.050} {
                set fits 0
                break
            }
        }
        if {$fits} {
            set best $buffer
            set best_time $estimate
        }
    }
    if {$best eq "NULL"} {
        puts [format "late clock sinks: %s (%d sinks, latest %.3f ns, hold %.3f ns and setup %.3f ns) has no feed that meets their limits" \
            [$branch getName] [llength $subtree] $now $hold $setup]
        continue
    }
    $input disconnect
    $input connect [[$best findITerm X] getNet]
    puts [format "late clock sinks: %s (%d sinks, latest %.3f ns) from %s to %s, input %.3f ns estimated against %.3f ns" \
        [$branch getName] [llength $subtree] $now [$old_driver getName] [$best getName] $best_time $arrival]
    incr fed
    if {[load_count $old_net] == 0 && [string match sg13g2_buf_* [[$old_driver getMaster] getName]]} {
        set index [lsearch -exact $clock_buffers $old_driver]
        set clock_buffers [lreplace $clock_buffers $index $index]
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
        incr removed
    }
}
puts "late clock sinks: $fed branches fed nearer their gate"

# macro data pins
# the later routes can lengthen a macro output's net past its 64 fF limit (the c1_f2 line buffer's A_DOUT[12]
# read 64.3 fF on the extracted wires of 5b9287c's final stage), so the macro pins are checked once more here
repair_macro_pins
puts "late clock sinks: $sized size steps on clock buffers, $moved sinks moved to an earlier driver, $removed buffers removed"
puts [format "late clock sinks: %d core_clk sinks over their limit by the estimate" [llength [late_sinks [core_latencies]]]]

source flow/eco_congestion.tcl
reroute_changes $before $stage_dir "[expr {[llength [$block getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
