source flow/settings.tcl

read_db $::env(CTS_DB)
source flow/views.tcl
source flow/tree_timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# antenna cells at the macros
# each macro input and each gate on a macro output gets a diode beside it before routing, because the
# kit's deck counts a macro's driver only where a high metal joins it, and the repair below sees no more of a
# macro than its LEF states
# a net from a tie cell is left out, since the tie cell's own diffusion sits beside the pin
set antenna_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc place_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master "antenna_[$net getId]_[incr ::diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 1
        }
    }
    return 0
}
set row_height [expr {round(3.78 * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set below_halo [expr {[[$macro getBBox] yMin] - round($macro_halo * $dbu) - $row_height}]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$pin isInputSignal] && ![tie_net $net]} {
            place_diode $block $diode_master $net [lindex [$pin getAvgXY] 1] $below_halo
        } elseif {[$pin isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    place_diode $block $diode_master $net {*}[[$sink getInst] getLocation]
                }
            }
        }
    }
}
puts "antenna cells at the macros: $diodes"
global_connect
detailed_placement
check_placement -verbose

# route
# the router is not timing driven, because it timed the whole design every third pass, a minute each on this
# block, and overflow passes are many
source flow/eco_route.tcl
route_reserves
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose -critical_nets_percentage 0

# clock schedule on the global route
# the first extraction after detailed routing used to find the schedule off by up to 0.5 ns behind detoured
# trunks, so the schedule and the clock drivers are trimmed here on the routed estimate
source flow/clock_schedule.tcl
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# after a bypass the pads and clock drivers are judged on a placement estimate, the one state that the resizer
# accepts after direct database edits; the ECO round judges them again on extracted wires
balance_clock_schedule {estimate_parasitics -placement}
repair_clock_drivers
detailed_placement
check_placement -verbose
global_connect

# estimate for the repairs
# with the global route as the source of parasitics, repair_design legalized the whole design after every buffer,
# a cell every minute or two at this size. so the estimate of a fresh route is written as SPEF, and the repairs
# read it in a session of their own as the ECO round reads extracted wires
global_route -critical_nets_percentage 0
estimate_parasitics -global_routing -spef_file $::env(STAGE_DIR)/estimate.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(STAGE_DIR)/adonara_sc_clock.odb
