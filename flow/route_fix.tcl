source flow/settings.tcl

# the data round of 2fdfc1c's flow left one Metal5 short between VDD and a signal net at the mouth of the c1_f2
# channel, where its incremental global route overflowed, and neither the router's rip-up loop nor the antenna
# rounds removed it. so the nets that a violation names, and the signal nets whose guides cross a window around it,
# lose their wires and are routed again, globally and in detail, with the rest in place; the window grows each
# round. clock nets keep their wires unless a violation names them, since the clock trim judged the tree as routed
read_db $::env(ROUTED_DB)
source flow/eco_route.tcl
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# {type nets {names} layer name box {x0 y0 x1 y1}} for each violation in a detailed route's report, in um
proc read_violations {file} {
    set violations {}
    set fh [open $file]
    set entry {}
    while {[gets $fh line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set entry [dict create type [string trim $type] nets {}]
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict lappend entry nets $name
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> x0 y0 x1 y1 layer]} {
            if {$entry eq ""} {
                error "route fix: a box without a violation type in $file: $line"
            }
            dict set entry layer $layer
            dict set entry box [list $x0 $y0 $x1 $y1]
            lappend violations $entry
            set entry {}
        } elseif {[string trim $line] ne ""} {
            error "route fix: line not understood in $file: $line"
        }
    }
    close $fh
    if {$entry ne ""} {
        error "route fix: a violation without a box at the end of $file"
    }
    return $violations
}

# the signal nets that a violation names, and those whose guides cross its box grown by margin um on every side
proc nets_near {violations margin} {
    global block dbu
    set named {}
    set windows {}
    foreach violation $violations {
        foreach name [dict get $violation nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "route fix: net $name of a violation is not in the database"
            }
            if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                dict set named $name 1
            }
        }
        lassign [dict get $violation box] x0 y0 x1 y1
        lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
            [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
    set near {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set hit 0
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                dict set near [$net getName] 1
                break
            }
        }
    }
    return [list [dict keys $named] [dict keys $near]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
route_reserves
source flow/eco_congestion.tcl
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
puts "route fix: $guided nets carry route guides"
if {$guided == 0} {
    error "route fix: the database carries no route guides"
}

# the last report that the routing stage before wrote is the newest of its folder; each detailed route checks
# the whole layout, so it holds every violation left
set reports [glob -nocomplain -directory $::env(DRC_DIR) route_drc*.rpt]
if {[llength $reports] == 0} {
    error "route fix: no detailed route report in $::env(DRC_DIR)"
}
set report [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
set violations [read_violations $report]
puts "route fix: [llength $violations] violations in $report"
for {set round 1} {$round <= 3 && [llength $violations] > 0} {incr round} {
    foreach violation $violations {
        puts [format "route fix: round %d, %s on %s at %s, nets %s" $round [dict get $violation type] \
            [dict get $violation layer] [dict get $violation box] [dict get $violation nets]]
    }
    set margin [expr {10.0 * $round}]
    lassign [nets_near $violations $margin] named near
    set nets [lsort -unique [concat $named $near]]
    puts [format "route fix: round %d takes the wires off %d nets (%d named, window %.0f um)" $round \
        [llength $nets] [llength $named] $margin]
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set report $stage_dir/route_drc_$round.rpt
    detailed_route -output_drc $report -verbose 1
    set report [antenna_rounds $stage_dir $report _$round]
    set violations [read_violations $report]
    puts "route fix: round $round left [llength $violations] violations"
}
if {[llength $violations] > 0} {
    puts "route fix: [llength $violations] violations left after three rounds"
}
write_db $stage_dir/adonara_sc.odb
