source flow/settings.tcl

read_db $::env(DETAIL_ROUTE_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)

puts "before the slew ECO"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
global_route -start_incremental

# held inputs
# buffer_ports passes over an input that case analysis holds, so test_mode drove its loads in the south band from
# its pin on the north edge, 0.65 pF of wire, and the data round's antenna diodes took that to 2.518 ns of slew at
# the slow corner against the library's 2.507 ns on the clean run of de00cf7. an input whose loads see more than
# half that limit gets an sg13g2_buf_16 inside the core beside its pin
set held 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk vin0_clk vin1_clk vout_clk}} {
        continue
    }
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set worst 0.0
    foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 1.25} {
        continue
    }
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name held_input_buffer -net_name held_input_net
    puts [format "held input %s: %.3f ns of slew, buffered at its pin" $name $worst]
    incr held
}

# slow clock sinks
# a far flop of a leaf net in a tower channel kept 0.198 ns of clock slew at the slow corner, 159 ps at the typical
# one against the limit of 150 ps, once the data round had sized its leaf buffer up and the router had drawn the
# net again. flops over 0.18 ns move behind an sg13g2_buf_8 at the one of them nearest the leaf, which splits the
# wire along the channel in two
set split 0
set moved 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {![sta::is_clock $output]} {
        continue
    }
    set slow {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input && name == CLK"] {
        if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin slew_max] > 0.18} {
            lappend slow $pin
        }
    }
    if {[llength $slow] == 0} {
        continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
    set nearest {}
    set distance {}
    foreach pin $slow {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance eq "" || $length < $distance} {
            set distance $length
            set nearest [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $output]] -load_pins $slow \
        -location $nearest -buffer_name clock_slow -net_name clock_slow_net
    incr split
    incr moved [llength $slow]
}
puts "slow clock sinks: $moved flops on $split nets moved behind a buffer"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# incremental route, keeping its overflow for the detailed router (flow/eco_congestion.tcl)
source flow/eco_congestion.tcl
reroute_changes $before $stage_dir "[expr {[llength [$block getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
