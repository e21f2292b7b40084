source flow/settings.tcl

read_db $::env(FINAL_DB)
source flow/views.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# abstract
# the whole block is an obstruction from Metal1 to Metal5. TopMetal1 carries only the supply straps, which are
# the block's pins there, so that layer keeps no obstruction and the chip's TopVia2 arrays can land on the straps
set lef $::env(STAGE_DIR)/adonara_sc.lef
write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

set kept {}
set in_obstruction 0
set skipping 0
set obstruction_layers {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set skipping [expr {$layer eq $supply_pin_layer}]
        if {!$skipping} {
            lappend obstruction_layers $layer
        }
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel

# abstract against the database
set failures {}
if {$obstruction_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend failures "obstructions on $obstruction_layers, not Metal1 to Metal5"
}
set die [$block getDieArea]
set size [format "SIZE %.2f BY %.2f ;" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
if {[lsearch -exact [lmap line $kept {string trim $line}] $size] < 0} {
    lappend failures "no '$size' for the die"
}

# pins: {name {layer rectangles}}
set pins {}
set pin ""
set layer ""
foreach line $kept {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        dict set pins $pin {}
    } elseif {[regexp {^  END (\S+)$} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer] && ![dict exists $pins $pin $layer]} {
        dict set pins $pin $layer 0
    } elseif {$pin ne "" && [regexp {^\s*RECT } $line]} {
        dict set pins $pin $layer [expr {[dict get $pins $pin $layer] + 1}]
    }
}

set signal_layers_used {}
set signals 0
set supply_rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend failures "port $name has no pin in the abstract"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        set straps 0
        foreach swire [[$bterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer} {
                    incr straps
                }
            }
        }
        set drawn [expr {[dict exists $pins $name $supply_pin_layer] ? [dict get $pins $name $supply_pin_layer] : 0}]
        if {$drawn != $straps || [dict size [dict get $pins $name]] != 1} {
            lappend failures "$name has [dict get $pins $name] in the abstract, for $straps straps on $supply_pin_layer"
        }
        lappend supply_rows "$name $straps straps"
    } else {
        incr signals
        foreach layer [dict keys [dict get $pins $name]] {
            if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
                lappend failures "signal pin $name on $layer"
            }
            dict incr signal_layers_used $layer
        }
    }
}
puts [format "abstract: %.2f x %.2f um, %d signal pins (%s), %s on %s, obstructions on %s" [expr {[$die dx] / $dbu}] \
    [expr {[$die dy] / $dbu}] $signals [join [lmap {layer count} $signal_layers_used {list $count on $layer}] ", "] \
    [join $supply_rows " and "] $supply_pin_layer [join $obstruction_layers ", "]]
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "abstract: [llength $failures] failures"
}

# netlists
# the plain netlist leaves out the fill cells, and the one with supplies keeps every cell for LVS
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_DIR)/adonara_sc.v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/adonara_sc_supplies.v
