source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$line_macro.lef
read_lef $sram/lef/$coef_macro.lef
source flow/views.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design adonara_sc

# scan flops
# scan_replace leaves the test pins open, so each flop takes its test enable from scan_en and its scan input
# from its own output until the chains are stitched by location after placement
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
    if {![string match sg13g2_sdf* $master]} {
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [[$inst findITerm D] getNet]
    }
    [$inst findITerm SCD] connect $output
    incr flops
}
puts "scan flops: $flops"

write_db $::env(STAGE_DIR)/adonara_sc.odb
write_verilog $::env(STAGE_DIR)/adonara_sc.v
