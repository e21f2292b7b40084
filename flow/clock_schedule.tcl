# clock schedule on routed wires
# the tree stage balances the trees on placement estimates, and on routed wires the sinks behind long, detoured
# trunks came out up to 0.5 ns later. so a delay buffer is taken out of the path where every sink below it can
# spare its delay, most late sinks first, and a sink that is then early gets a pad on its own net. the pads that
# the global route stage added count as delay buffers on the routed wires: on the clean run of 21bfb2f two of
# them took 0.2 ns each where 0.12 ns was counted, and left six sinks of the c0_f2 port 2.999 ns with the late
# derate
# the windows are without derate, and core_clk has no source latency, so its late arrivals are the nominal ones
# times the 5% late derate
proc pin_set {pins} {
    return [dict create {*}[concat {*}[lmap pin $pins {list $pin 1}]]]
}

proc nominal_latencies {pins} {
    return [dict map {pin entry} [sink_latencies $pins] {list [lindex $entry 0] [expr {[lindex $entry 1] / 1.05}]}]
}

proc core_mean {latency class} {
    set sum 0.0
    set count 0
    dict for {pin time} $latency {
        if {[dict get $class $pin] in {core port}} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc window {kind mean} {
    switch $kind {
        core {return {2.24 2.80}}
        port {return {2.64 2.80}}
        late {return [list [expr {$mean + 0.02}] [expr {min(2.80, $mean + 0.22)}]]}
        macro {return [list [expr {$mean - 0.78}] [expr {$mean - 0.52}]]}
    }
}

# after_bypass: a command run once buffers have been bypassed, before any pad goes in. the bypasses edit the
# database directly, and on the global route's parasitics the resizer then refuses the first pad with EST-0104
# (inconsistent parasitics state), as it did in the global route stage of a864c1b; the ECO round reads SPEF and
# needs none
proc balance_clock_schedule {{after_bypass {}}} {
    global macro_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    set macro_set [pin_set [macro_clock_pins]]
    set late_set [pin_set [late_driver_clock_pins]]
    set port_set [pin_set [port_register_clock_pins]]
    set latency {}
    set class {}
    dict for {pin entry} [nominal_latencies [clock_sinks]] {
        lassign $entry clock time
        if {$clock ne "core_clk"} {
            continue
        }
        dict set latency $pin $time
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

    # delay buffers above each sink
    set delay_buffers {}
    set below {}
    foreach pin [dict keys $latency] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[regexp {^(clock_delay|delaybuf|clock_pad)} $name] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                dict set delay_buffers $name $inst
                dict lappend below $name $pin
            }
            set input [$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    set buffer_delay {}
    dict for {name inst} $delay_buffers {
        set pins [list [get_pins $name/A] [get_pins $name/X]]
        set times [nominal_latencies $pins]
        if {[dict size $times] == 2} {
            dict set buffer_delay $name [expr {[lindex [dict get $times [lindex $pins 1]] 1] - [lindex [dict get $times [lindex $pins 0]] 1]}]
        }
    }

    # bypasses
    # a buffer high in the tree moves the core mean as well, and with it the windows of the flops that drive the
    # macros and of the macros themselves, so a sink that the shift takes out of its window counts against it
    set population 0
    set scheduled {}
    dict for {pin kind} $class {
        if {$kind in {core port}} {
            incr population
        } else {
            lappend scheduled $pin
        }
    }
    set bypassed 0
    while {1} {
        set mean [core_mean $latency $class]
        set best ""
        set best_score 0
        dict for {name sinks} $below {
            if {![dict exists $buffer_delay $name]} {
                continue
            }
            set delay [dict get $buffer_delay $name]
            set inst [dict get $delay_buffers $name]
            set loads [expr {[llength [[[$inst findITerm A] getNet] getITerms]] - 2 + [llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
            if {$loads > 8} {
                continue
            }
            set shifted 0
            set valid 1
            set score 0
            set moved {}
            foreach pin $sinks {
                dict set moved $pin 1
                if {[dict get $class $pin] in {core port}} {
                    incr shifted
                }
            }
            set next_mean [expr {$mean - $delay * $shifted / $population}]
            foreach pin $sinks {
                set kind [dict get $class $pin]
                set time [dict get $latency $pin]
                if {$time - $delay < [lindex [window $kind $next_mean] 0]} {
                    set valid 0
                    break
                }
                if {$time > [lindex [window $kind $mean] 1]} {
                    incr score
                }
            }
            if {$valid && $mean - $next_mean > 0.002} {
                foreach pin $scheduled {
                    set time [dict get $latency $pin]
                    if {![dict exists $moved $pin] && $time > [lindex [window [dict get $class $pin] $next_mean] 1]
                        && $time <= [lindex [window [dict get $class $pin] $mean] 1]} {
                        incr score -1
                    }
                }
            }
            if {$valid && $score > $best_score} {
                set best $name
                set best_score $score
            }
        }
        if {$best eq ""} {
            break
        }
        set inst [dict get $delay_buffers $best]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        set delay [dict get $buffer_delay $best]
        foreach pin [dict get $below $best] {
            dict set latency $pin [expr {[dict get $latency $pin] - $delay}]
        }
        puts [format "clock ECO: %s bypassed, %.3f ns earlier for %d sinks, %d more in their windows" $best $delay \
            [llength [dict get $below $best]] $best_score]
        dict unset below $best
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr bypassed
    }

    if {$bypassed > 0 && $after_bypass ne ""} {
        uplevel #0 $after_bypass
    }

    # pads
    # sinks under their window move behind sg13g2_buf_4 pads on their own net, about 0.12 ns each
    set mean [core_mean $latency $class]
    set groups {}
    set still_late 0
    dict for {pin time} $latency {
        set kind [dict get $class $pin]
        lassign [window $kind $mean] low high
        if {$time > $high} {
            incr still_late
        }
        if {$time < $low} {
            dict lappend groups [list [get_full_name [get_nets -of_objects $pin]] $kind] $pin
        }
    }
    set pads 0
    dict for {key pins} $groups {
        lassign $key net kind
        lassign [window $kind $mean] low high
        set need [expr {($low + $high) / 2 - [tcl::mathfunc::max {*}[lmap pin $pins {dict get $latency $pin}]]}]
        set options {}
        if {$kind eq "macro"} {
            set iterm [sta::sta_to_db_pin [lindex $pins 0]]
            set options [list -location [list [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}] \
                [expr {[[[$iterm getInst] getBBox] yMin] / double($dbu) - $macro_halo - 5.0}]]]
        }
        for {set i 0} {$i < max(1, round($need / 0.12))} {incr i} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
                -load_pins $pins -buffer_name clock_pad -net_name clock_pad_net {*}$options
            incr pads
        }
    }
    puts [format "clock ECO: %d delay buffers bypassed, %d pads on %d nets, %d sinks still over their window, core mean %.3f ns" \
        $bypassed $pads [dict size $groups] $still_late $mean]
}
