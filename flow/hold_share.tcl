read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# standard cells, fill and decap aside, and among them the hold repair's buffers, which it names hold*
set cell_area 0.0
set hold_area 0.0
set hold_counts {}
set hold_areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        set name [$master getName]
        dict incr hold_counts $name
        if {![dict exists $hold_areas $name]} {
            dict set hold_areas $name 0.0
        }
        dict set hold_areas $name [expr {[dict get $hold_areas $name] + $area}]
    }
}
if {$cell_area == 0.0} {
    error "hold share: the database holds no standard cells"
}

set count [tcl::mathop::+ 0 {*}[dict values $hold_counts]]
set share [expr {$hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit 8%%)" $count $hold_area \
    [expr {100 * $share}] $cell_area]
foreach name [lsort [dict keys $hold_counts]] {
    puts [format "  %-24s %6d cells %10.0f um2" $name [dict get $hold_counts $name] [dict get $hold_areas $name]]
}
if {$share >= 0.08} {
    puts [format "FAIL hold buffers take %.2f%% of the standard-cell area, 8%% or more" [expr {100 * $share}]]
    error "hold share over the limit"
}
