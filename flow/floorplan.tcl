source flow/settings.tcl

read_db $::env(SCAN_DB)
source flow/views.tcl

remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by name
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {u_lb_c([01])_f([0-3])} [$inst getName] -> channel field] && [$master getName] eq $line_macro} {
        dict set macros lb$channel$field $inst
    } elseif {[regexp {u_coef_([yc])} [$inst getName] -> component] && [$master getName] eq $coef_macro} {
        dict set macros coef$component $inst
    } else {
        error "macro [$inst getName] ([$master getName]) has no place in the floorplan"
    }
}
foreach key {lb00 lb01 lb02 lb03 lb10 lb11 lb12 lb13 coefy coefc} {
    if {![dict exists $macros $key]} {
        error "macro $key not found"
    }
}

# core size
# the utilization formula gives the area, and the core is made square so that the centre band widens and the
# south band stays short, since the longest wires run from the south band up the towers
set line_width [expr {[[[dict get $macros lb00] getMaster] getWidth] / double($dbu)}]
set line_height [expr {[[[dict get $macros lb00] getMaster] getHeight] / double($dbu)}]
set coef_height [expr {[[[dict get $macros coefy] getMaster] getHeight] / double($dbu)}]
set blocked_area [expr {8 * ($line_width + $macro_halo) * ($line_height + 2 * $macro_halo) \
    + 2 * ($line_width + $macro_halo) * ($coef_height + $macro_halo)}]
set core_area [expr {$blocked_area + $growth_allowance * $cell_area / $target_utilization}]
set tower_height [expr {4 * $line_height + $coef_height + 5 * $macro_channel}]

set site_width 0.48
set row_height 3.78
set core_width [expr {max(2 * $line_width + $min_centre_band, sqrt($core_area))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {max($core_area / $core_width, $tower_height + $min_south_band)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros with halos %.0f um2, core for the target %.2f x %.2f um" \
    $cell_area $blocked_area $core_width $core_height]
lassign $frozen_core core_width core_height
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
puts [format "floorplan: frozen core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {$aspect > $max_aspect} {
    error "aspect ratio $aspect exceeds $max_aspect"
}

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# tracks on the cell grid (0.48 um across, 0.42 um up) route far quicker than the kit's defaults
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro towers
# channel 0 stands against the west edge and channel 1 against the east edge, coefficient macros on top
# every macro is R0, so its pins on the bottom edge face the channel below it. the towers stand one row below the
# core's top edge, where the core of 2,423.04 x 2,419.20 um had them: one row higher, the global route's 7.2 um
# tiles cut each channel into one whole tile row fewer, and the route overflowed by 129 at the mouths of the east
# tower's lower channels, where that core routed without overflow
set west $margin_x
set east [expr {$margin_x + floor(($core_width - $line_width) / $site_width) * $site_width}]
set top [expr {$margin_y + $core_height}]
foreach {channel x component} [list 0 $west y 1 $east c] {
    set y [expr {$margin_y + floor(($core_height - $coef_height) / $row_height - 1) * $row_height}]
    place_macro -macro_name [[dict get $macros coef$component] getName] -location [list $x $y] -orientation R0 -exact
    create_blockage -region [list $x [expr {$y - $macro_channel}] [expr {$x + $line_width}] $y] -max_density $channel_density -soft
    for {set field 0} {$field < 4} {incr field} {
        set y [expr {$y - $macro_channel - $line_height}]
        set y [expr {$margin_y + floor(($y - $margin_y) / $row_height) * $row_height}]
        place_macro -macro_name [[dict get $macros lb$channel$field] getName] -location [list $x $y] -orientation R0 -exact
        create_blockage -region [list $x [expr {$y - $macro_channel}] [expr {$x + $line_width}] $y] -max_density $channel_density -soft
    }
}

# macro legality
set core [$block getCoreArea]
dict for {key inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ne "R0"} {
        error "macro [$inst getName] is [$inst getOrient], not R0"
    }
    dict for {other_key other} $macros {
        set other_box [$other getBBox]
        if {$other_key ne $key && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
proc ports_matching {ports patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port $ports {
            if {[string match $pattern $port] && $port ni $found} {
                lappend found $port
            }
        }
    }
    return $found
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] -pin_size {0.2 1.0} -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary

# the north pins stay within the centre band and the west and east pins within the south band, because no
# vertical layer is left over the macros to reach a pin beside them
set south [ports_matching $ports {core_rst_n fs_aw* fs_w* fs_b* fs_ar* fs_r*}]
set north [ports_matching $ports {csr_aw* csr_w* csr_b* csr_ar* csr_r* csr_irq cfg_rst_n test_mode scan_en scan_in* scan_out*}]
set west_pins [ports_matching $ports {vin0_* vin1_*}]
set east_pins [ports_matching $ports {vout_* vout0_* vout1_*}]
set placed [concat $south $north $west_pins $east_pins core_clk cfg_clk]
foreach port $ports {
    if {$port ni $placed} {
        error "port $port has no side"
    }
}
set band_west [expr {$west + $line_width + $macro_halo}]
set band_east [expr {$east - $macro_halo}]
set band_top [expr {[[[dict get $macros lb03] getBBox] yMin] / double($dbu) - $macro_channel}]
set_io_pin_constraint -pin_names $south -region bottom:* -group -order
set_io_pin_constraint -pin_names $north -region top:$band_west-$band_east -group -order
set_io_pin_constraint -pin_names $west_pins -region left:0-$band_top -group -order
set_io_pin_constraint -pin_names $east_pins -region right:0-$band_top -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 1

write_db $::env(STAGE_DIR)/adonara_sc.odb
