read_db $::env(DB)
set block [ord::get_db_block]

# a turned coefficient macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_coef_y* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

# scan_en on the south edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm scan_en] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    set x [expr {[$die xMax] / 3}]
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
}

# a scan flop cut off from scan_en
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] disconnect
        break
    }
}

write_db $::env(BAD_DB)
