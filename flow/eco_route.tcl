# {cells {name {master x y orient}} nets {name {pins}}}: what the router has to match
proc connection_snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return [dict create cells $cells nets $nets]
}

# global route reserves
# crowding Metal2 slows detailed routing most, so Metal2 keeps the largest reserve. Metal3 keeps 0.2: the c1_f2
# channel beside the macro's data pins, where the horizontal wires have no other way in, overflowed by 1 at 0.3 on
# the core of 2,426.88 x 2,426.76 um, and by 8 at 0.25 on the core of 2,430.24 um across (24 wires for 23 tracks
# in the tile column 28 um inside the east tower's edge). Metal4 and Metal5 keep no reserve, because the mouths
# of the east tower's channels overflowed there at 0.15 (by 283) and at 0.05 (by 9, on Metal5 in the c1_f1
# channel) while those layers were 18 to 21% and 10 to 13% used
proc route_reserves {} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4-Metal5 0.0
}

# routed parasitics
# extracted in a session of their own with the final stage's rules and corner scales, since extraction rewrites
# the router's patches, which the router then refuses as diagonal wires
proc open_routed_design {spef_prefix} {
    global signal_layers tree_layers
    read_spef -corner slow ${spef_prefix}_slow.spef
    read_spef -corner fast ${spef_prefix}_fast.spef
    set_routing_layers -signal $signal_layers -clock $tree_layers
    route_reserves
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# legalizes the new and resized cells around the others, takes the wires off every net whose pins changed or
# moved, and routes those nets again
proc reroute_changes {before stage_dir added} {
    global signal_layers clock_layers
    set block [ord::get_db_block]

    # only new and resized cells move
    set after_repair [connection_snapshot]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before cells [$inst getName]]
            && [dict get $before cells [$inst getName]] eq [dict get $after_repair cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # rerouted nets
    # each net whose pins changed or moved loses its wires, and the router's incremental pass draws it again
    set after [connection_snapshot]
    set touched {}
    dict for {name pins} [dict get $after nets] {
        if {![dict exists $before nets $name] || [dict get $before nets $name] ne $pins} {
            dict set touched $name 1
        }
    }
    dict for {name entry} [dict get $after cells] {
        if {![dict exists $before cells $name] || [dict get $before cells $name] ne $entry} {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    set touched [lmap name [dict keys $touched] {$block findNet $name}]
    puts "ECO: [llength $touched] nets to reroute, $added added"
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

    antenna_rounds $stage_dir $stage_dir/route_drc.rpt ""
}

# antennas
# checked again after each repair, since the diodes' reroute can leave a net over its ratio. the reports take the
# tag, and the name of the last detailed route's report comes back
proc antenna_rounds {stage_dir report tag} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $stage_dir/antenna${tag}_$round.rpt]
        puts "antenna round $round: $violations nets"
        if {$violations == 0} {
            break
        }
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        set report $stage_dir/route_drc${tag}_antenna_$round.rpt
        detailed_route -output_drc $report -verbose 1
    }
    if {$violations > 0 && [check_antennas -report_file $stage_dir/antenna${tag}_last.rpt] > 0} {
        puts "antenna: nets still over their ratio after three rounds"
    }
    return $report
}

# clock drivers
# a clock gate that drives a long wire to the root of its gated tree gets a strong buffer beside it. then each
# clock buffer whose loads see more than 0.15 ns of slew at the slow corner, about 115 ps at the typical corner
# against the limit of 150 ps there, goes up a size; sizing keeps the extracted wires of its net valid
proc repair_clock_drivers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate_buffers 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < 100 * $dbu} {
            continue
        }
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_gate_buffer -net_name clock_gate_net
        incr gate_buffers
    }

    set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    set left 0
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        set left 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master]} {
                continue
            }
            set output [get_pins [$inst getName]/X]
            if {![sta::is_clock $output]} {
                continue
            }
            set worst 0.0
            foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= 0.15} {
                continue
            }
            if {![dict exists $larger $master]} {
                incr left
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr changed
        }
        incr resized $changed
        if {$changed == 0} {
            break
        }
    }
    puts "clock drivers: $gate_buffers clock gate buffers, $resized buffers sized up, $left sg13g2_buf_16 still over 0.15 ns"
}

# macro pins
# long nets at a macro's data pins break its limits of 0.595 ns of slew (slow corner) and 64 fF of load (fast
# corner) after routing, where repair_design does not buffer a macro output, so a buffer just below the pin's
# edge takes over the wire once a pin is within a quarter of its limit
proc repair_macro_pins {} {
    global macro_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inputs 0
    set outputs 0
    foreach pin [get_pins -of_objects [macro_cells] -filter "name =~ A_DIN* || name =~ A_ADDR* || name =~ A_DOUT* || name == A_MEN || name == A_WEN || name == A_REN"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set location [list [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}] \
            [expr {[[[$iterm getInst] getBBox] yMin] / double($dbu) - $macro_halo - 5.0}]]
        if {[get_property $pin direction] eq "input"} {
            if {[get_property $pin slew_max] > 0.75 * 0.5952} {
                insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $pin -location $location \
                    -buffer_name macro_pin_buffer -net_name macro_pin_net
                incr inputs
            }
            continue
        }
        sta::redirect_string_begin
        report_net -digits 4 [get_full_name $net]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            error "macro pins: no load capacitance for [get_full_name $net]"
        }
        if {$high eq ""} {
            set high $low
        }
        if {$high > 0.75 * 0.064} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
                -load_pins [get_pins -of_objects $net -filter "direction == input"] -location $location \
                -buffer_name macro_pin_buffer -net_name macro_pin_net
            incr outputs
        }
    }
    puts "macro pins: $inputs input and $outputs output buffers"
}

# slew, capacitance and fanout
# repair_design sees the extracted wires of the nets that exist, not those of the nets that it makes, which
# routing then lengthens, hence the margins
proc repair_electrical {} {
    repair_design -slew_margin 30 -cap_margin 30
    repair_macro_pins
}
