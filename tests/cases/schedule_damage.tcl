source flow/settings.tcl

read_db $::env(DB)
source flow/views.tcl
source flow/tree_timing.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# a macro clocked from the root buffer at the core_clk pin
foreach load [[[$block findBTerm core_clk] getNet] getITerms] {
    foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_net [$iterm getNet]
        }
    }
}
set macro [lindex [macro_clock_pins] 0]
set iterm [$block findITerm [get_full_name $macro]]
$iterm disconnect
$iterm connect $root_net

# a port register ten buffers late
estimate_parasitics -placement
set pin [lindex [port_register_clock_pins] end]
for {set i 0} {$i < 10} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -buffer_name damage -net_name damage
}

# another port register clocked from the root buffer
set early [$block findITerm [get_full_name [lindex [port_register_clock_pins] 0]]]
$early disconnect
$early connect $root_net

write_db $::env(BAD_DB)
