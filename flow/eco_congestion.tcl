# the data round's and the slew ECO's incremental route (flow/eco.tcl, flow/eco_slew.tcl)

# global route
# the data round's changed nets overflowed the incremental global route by 186 around the mouth of the c1_f2
# channel on the flow of 975a640, and the router's rip-up loop had not ended after an hour; the slew ECO's few
# nets would meet the same overflow there. so the incremental route keeps its overflow and leaves it to the
# detailed router
rename global_route global_route_tool
proc global_route {args} {
    if {"-end_incremental" in $args} {
        lappend args -allow_congestion
    }
    global_route_tool {*}$args
}

# detailed route
# the incremental route marks no guide congested. the antenna repair's own reroute of the nets that it gives
# diodes does mark the guides that cross the overflow congested, and the detailed router refuses them
# (DRT-0352: the data round of 7d6d773's flow stopped so after 147 antenna nets). lower reserves did not remove
# the overflow (56 at 0.4, 0.15 and 0.0 on Metal2, Metal3 and Metal4-5, 50 at 0.2, 0.05 and 0.0, against the
# global route's 0.5, 0.3 and 0.05, on the data round of 7d6d773's flow), so each detailed route of these
# rounds first writes such guides again unmarked, with their layers, boxes and flags, and the router's and
# sign-off's rule checks judge the wires. on 2fdfc1c's clean run the data round's detailed route left one
# Metal5 short at the c1_f2 channel mouth, which the antenna rounds' routes did not remove
rename detailed_route detailed_route_tool
proc detailed_route {args} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} {
                continue
            }
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            $copy setIsJumper [$guide isJumper]
            odb::dbGuide_destroy $guide
            incr count
        }
    }
    puts "guides written again unmarked: $count"
    detailed_route_tool {*}$args
}
