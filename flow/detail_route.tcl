source flow/settings.tcl

read_db $::env(GLOBAL_ROUTE_DB)
source flow/views.tcl

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# antennas
# each round puts diodes on the nets that still break a ratio and reroutes them
set antenna_cell sg13g2_antennanp
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna_$round.rpt]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
    detailed_route \
        -output_drc $::env(STAGE_DIR)/route_drc_$round.rpt -verbose 1
}
write_db $::env(STAGE_DIR)/adonara_sc.odb
