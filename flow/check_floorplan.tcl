source flow/settings.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# settings against the specification
set limits_file [open signoff/adonara_sc.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
if {[lindex [split $signal_layers -] end] ne $top_layer || [lindex [split $clock_layers -] end] ne $top_layer} {
    lappend failures "signal layers $signal_layers, clock layers $clock_layers: the top layer must be $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
    lappend failures "supply pins on $supply_pin_layer, not $top_supply_layer"
}
if {$target_utilization != 0.52 || $max_aspect > 1.5 || $macro_halo < 10.0} {
    lappend failures "settings: utilization $target_utilization, aspect $max_aspect, halo $macro_halo"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $max_aspect} {
    lappend failures [format "aspect ratio %.3f over %.1f" $aspect $max_aspect]
}

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, not 10"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set line_tops {}
set coef_bottoms {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        lappend failures "macro $name is [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    set west_half [expr {[$box xMax] <= $centre_x}]
    if {[regexp {u_lb_c([01])_f([0-3])} $name -> channel field]} {
        if {$west_half != ($channel == 0)} {
            lappend failures "macro $name stands in the wrong tower"
        }
        dict set line_tops $channel$field [$box yMax]
    } elseif {[regexp {u_coef_([yc])} $name -> component]} {
        if {$west_half != ($component eq "y")} {
            lappend failures "macro $name stands in the wrong tower"
        }
        lappend coef_bottoms [$box yMin]
    } else {
        lappend failures "macro $name is not one of the plan's"
    }
}
foreach channel {0 1} {
    for {set field 1} {$field < 4} {incr field} {
        set upper [expr {$field - 1}]
        if {[dict exists $line_tops $channel$field] && [dict exists $line_tops $channel$upper]
                && [dict get $line_tops $channel$field] >= [dict get $line_tops $channel$upper]} {
            lappend failures "line buffer c${channel}_f$field stands above f$upper"
        }
    }
}
foreach bottom $coef_bottoms {
    dict for {key top} $line_tops {
        if {$top > $bottom} {
            lappend failures "a coefficient macro is not at the north end"
        }
    }
}

# keep-outs and utilization
# utilization is standard-cell area over the core less the macros and their halos, fill and decap aside
set halo [expr {round($macro_halo * $dbu)}]
set blocked 0.0
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set blocked [expr {$blocked + ($x1 - $x0) * double($y1 - $y0)}]
    lappend keep_outs [list $x0 $y0 $x1 $y1 [$inst getName]]
}
set cell_area 0.0
set intruders 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1 macro
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            if {[incr intruders] <= 5} {
                lappend failures "cell [$inst getName] lies within the halo of $macro"
            }
        }
    }
}
if {$intruders > 5} {
    lappend failures "[expr {$intruders - 5}] more cells lie within macro halos"
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {$cell_area / ($core_area - $blocked)}]

# a routed design (ROUTED=1) is held to the target as it rounds to a whole percent, and a placed one to the target
# less the growth that the floorplan leaves for the tree and repair
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    set expected $target_utilization
    set tolerance 0.005
} else {
    set expected [expr {$target_utilization / $growth_allowance}]
    set tolerance 0.04
}
if {abs($utilization - $expected) > $tolerance} {
    lappend failures [format "utilization %.1f%%, more than %.1f points from %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $tolerance}] [expr {100 * $expected}]]
}

# channel blockages
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $channel_density} {
        incr channels
    }
}
if {$channels != 10} {
    lappend failures "$channels partial blockages in the channels, not 10"
}

# pins
set sides {
    south {core_clk core_rst_n fs_*}
    north {cfg_clk cfg_rst_n csr_* test_mode scan_en scan_in* scan_out*}
    west {vin0_* vin1_*}
    east {vout_* vout0_* vout1_*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    lappend failures "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
                lappend failures "pin $name on $layer, above $top_layer"
            }
            if {[$box yMin] == [$die yMin]} {
                set side south
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } else {
                set side inside
            }
            if {$side ne $expected} {
                lappend failures "pin $name on the $side edge, not $expected"
            }
        }
    }
}

# supply grid
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                lappend failures "supply wire of [$net getName] on TopMetal2"
                break
            }
        }
    }
}

# scan flops
# the test enable may come through the buffer tree that repair builds on scan_en, hold delay cells included
set from_scan_enable [dict create scan_en 1]
set plain_flops 0
set loose_flops 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        incr plain_flops
        continue
    }
    if {![string match sg13g2_sdf* $master]} {
        continue
    }
    lappend scan_flops $inst
    set net [[$inst findITerm SCE] getNet]
    set path {}
    while {$net ne "NULL" && ![dict exists $from_scan_enable [$net getName]]} {
        lappend path [$net getName]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set reached [expr {$net ne "NULL" && [dict get $from_scan_enable [$net getName]]}]
    foreach name $path {
        dict set from_scan_enable $name $reached
    }
    if {!$reached && [incr loose_flops] <= 5} {
        lappend failures "scan flop [$inst getName] has no test enable from scan_en"
    }
}
if {$loose_flops > 5} {
    lappend failures "[expr {$loose_flops - 5}] more scan flops have no test enable from scan_en"
}
if {$plain_flops} {
    lappend failures "$plain_flops flops without scan"
}

# scan chains
# each chain is traced back from its scan_out port through buffers to its scan_in port, and every flop on it must
# be clocked, through buffers and clock gates, from the port that the shift constraints give the chain
set sdc_file [open constraints/adonara_sc_shift.sdc]
if {![regexp {set scan_clocks \{([^\}]*)\}} [read $sdc_file] -> scan_clocks]} {
    lappend failures "no scan_clocks list in the shift constraints"
    set scan_clocks {}
}
close $sdc_file

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc scan_source {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] ? [lindex [$net getBTerms] 0] : "NULL"}]
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

set clock_of [dict create]
set unclocked 0
foreach inst $scan_flops {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set net NULL
        }
    }
    if {$net eq "NULL"} {
        if {[incr unclocked] <= 5} {
            lappend failures "scan flop [$inst getName] has no clock from a port"
        }
        continue
    }
    dict set clock_of $inst [[lindex [$net getBTerms] 0] getName]
}
if {$unclocked > 5} {
    lappend failures "[expr {$unclocked - 5}] more scan flops have no clock from a port"
}

set on_chain [dict create]
set lengths {}
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
    set clock [lindex $scan_clocks $index]
    set length 0
    set source [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set last $source
    while {[dict exists $clock_of $source]} {
        if {[dict exists $on_chain $source]} {
            lappend failures "scan chain $index reaches [$source getName] of chain [dict get $on_chain $source]"
            break
        }
        if {[dict get $clock_of $source] ne $clock} {
            lappend failures "scan chain $index reaches [$source getName] on [dict get $clock_of $source], not $clock"
            break
        }
        dict set on_chain $source $index
        incr length
        set source [scan_source [[$source findITerm SCD] getNet]]
    }
    lappend lengths $length
    if {[dict exists $clock_of $last] && [regexp {\.stage1(\[[0-9]+\])?\$} [string map {\\ ""} [$last getName]]]} {
        lappend failures "scan chain $index ends on the synchronizer first stage [$last getName]"
    }
    if {$source eq "NULL"} {
        lappend failures "scan chain $index starts at an undriven net"
    } elseif {![dict exists $clock_of $source] && $source ne [$block findBTerm "scan_in\[$index\]"]} {
        lappend failures "scan chain $index starts at [$source getName], not scan_in\[$index\]"
    }
}
foreach clock [lsort -unique $scan_clocks] {
    set clock_lengths [lmap index [lsearch -all -exact $scan_clocks $clock] {lindex $lengths $index}]
    if {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 2} {
        lappend failures "scan chains on $clock differ in length: $clock_lengths"
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$unchained} {
    lappend failures "$unchained scan flops on no chain"
}

puts [format "core %.2f x %.2f um, aspect %.3f, cells %.0f um2, macros with halos %.0f um2, utilization %.1f%%" \
    $core_width $core_height $aspect [expr {$cell_area / $dbu / $dbu}] [expr {$blocked / $dbu / $dbu}] \
    [expr {100 * $utilization}]]
puts "scan chains: [llength $scan_clocks], [dict size $on_chain] of [llength $scan_flops] scan flops, lengths $lengths"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "floorplan check: [llength $failures] failures"
}
puts "floorplan check passed"
