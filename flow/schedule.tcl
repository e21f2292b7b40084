proc macro_cells {} {
    return [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
}

proc macro_clock_pins {} {
    return [get_pins -of_objects [macro_cells] -filter "name == A_CLK"]
}

# clock pins of the scan flops among pins, each flop once
proc flop_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst cell] name]]} {
            dict set found [get_full_name $inst] [get_pins -of_objects $inst -filter "name == CLK"]
        }
    }
    return [dict values $found]
}

# flops that drive a macro's address, enables or data
proc late_driver_clock_pins {} {
    set macro_inputs [get_pins -of_objects [macro_cells] \
        -filter "direction == input && (name =~ A_ADDR* || name =~ A_DIN* || name == A_MEN || name == A_WEN || name == A_REN)"]
    return [flop_clock_pins [get_fanin -to $macro_inputs -startpoints_only -flat]]
}

# first flops after the field-store inputs and last flops before its outputs
proc port_register_clock_pins {} {
    set inputs [get_ports -filter "direction == input" fs_*]
    set outputs [get_ports -filter "direction == output" fs_*]
    return [flop_clock_pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
        [get_fanin -to $outputs -startpoints_only -flat]]]
}

# {pin {clock ns}}: the late (max) or early (min) arrival of the rising clock edge at each pin, in the slow corner
# and with whatever derates are set; a pin without a propagated clock is left out
proc sink_latencies {pins {min_max max}} {
    sta::worst_slack_cmd $min_max
    set found {}
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                continue
            }
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            if {![dict exists $found $pin]
                || ($min_max eq "max" ? $time > [lindex [dict get $found $pin] 1] : $time < [lindex [dict get $found $pin] 1])} {
                dict set found $pin [list $clock $time]
            }
        }
        $paths finish
    }
    return $found
}

# every sink of the trees: flop clock pins and macro clock pins, clock gates aside
proc clock_sinks {} {
    return [concat [flop_clock_pins [all_registers -clock_pins]] [macro_clock_pins]]
}
