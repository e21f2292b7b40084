source flow/settings.tcl

read_db $::env(ROUTED_DB)
source flow/views.tcl
source flow/tree_timing.tcl
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)

puts "before the clock slew touch-up"
open_routed_design $::env(SPEF_PREFIX)
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]
set block [ord::get_db_block]
global_route -start_incremental

# clock pins over the slew limit
# the late clock step moves sinks and feeds branches on estimates, and the route fix draws their wires after the
# slew ECO has looked at the clock pins. on the layout of 5b9287c three c0_f0 port flops that the step had moved
# 430 um from their new leaf buffer read 0.215 ns of clock slew at the slow corner, 162 ps at the typical one
# against sign-off's 150 ps. so each clock buffer that drives a register, clock gate or macro clock pin over
# 0.18 ns at the slow corner, the slew ECO's measure, goes up a size in place, which keeps its wires and makes its
# sinks earlier, not later
proc clock_pins_over {limit} {
    set over {}
    foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {![sta::is_clock $output]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input && (name == CLK || name == A_CLK)"] {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $limit} {
                lappend over [list $cell [get_full_name $pin] $slew]
            }
        }
    }
    return $over
}

set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set sized {}
foreach entry [clock_pins_over 0.18] {
    lassign $entry cell pin slew
    set name [get_full_name $cell]
    puts [format "clock slew: %s at %.3f ns, driven by %s" $pin $slew $name]
    if {[dict exists $sized $name]} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![dict exists $larger $master]} {
        puts "clock slew: $name is $master already"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    dict set sized $name 1
    puts "clock slew: $name $master to [dict get $larger $master]"
}
set left [clock_pins_over 0.18]
foreach entry $left {
    puts [format "clock slew: %s still at %.3f ns" [lindex $entry 1] [lindex $entry 2]]
}
puts "clock slew: [dict size $sized] clock buffers sized up, [llength $left] pins over 0.18 ns left"

source flow/eco_congestion.tcl
reroute_changes $before $stage_dir "[expr {[llength [$block getInsts]] - $cells_before}] cells"
write_db $stage_dir/adonara_sc.odb
