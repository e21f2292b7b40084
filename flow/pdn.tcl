source flow/settings.tcl

read_db $::env(FLOORPLAN_DB)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails under the rows and upright TopMetal1 straps as the block's supply pins, with TopMetal2 left to
# the chip
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width 2.2 -spacing 2.0 -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# macro grid
# the macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and Metal5 stripes across each macro catch
# them and reach the TopMetal1 straps above
# Metal5 is the only signal layer left over a macro, so the stripes are sparse: two pairs in the lowest 38.8 um,
# where VDD! lies, and a pair every 60 um over VDDARRAY!
define_pdn_grid -name macros -macro -cells [list $line_macro $coef_macro] -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -spacing 2.0 -pitch 20.0 -offset 5.0 -number_of_straps 2
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -spacing 2.0 -pitch 60.0 -offset 50.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $supply_pin_layer]

pdngen

# supply check
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/adonara_sc.odb
