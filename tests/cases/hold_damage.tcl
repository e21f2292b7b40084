read_db $::env(DB)
set block [ord::get_db_block]

# a tenth of the standard-cell area again as delay cells, named as the hold repair names its buffers
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count [expr {int(ceil(0.1 * $cell_area / ([$delay_cell getWidth] * double([$delay_cell getHeight]))))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $delay_cell hold_damage_$i
}
puts "added $count sg13g2_dlygate4sd3_1 cells"

write_db $::env(BAD_DB)
