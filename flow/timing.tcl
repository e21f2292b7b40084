# constraints
# a name in the constraints that matches nothing stops the run instead of leaving a warning
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "constraints: $message"
    }
    ::sta::sta_warn_only $id $message
}
read_sdc $::env(SDC)

# scan enable
# sign-off holds scan_en by case analysis, which would leave its net to every flop unbuffered here, so the flow
# frees it and times it as a core input, and shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0.0 [get_ports scan_en]

# clock schedule
# until the tree is built the clocks are ideal, so they carry the latencies that the tree is built to: core_clk
# sinks at the 2.6 ns mean, the macro clock pins 0.7 ns early, and cfg_clk balanced to the core mean with the
# 0.30 ns divider ahead of its pin. an ideal latency also moves the port delays of its clock, as a mean arrival does
set_clock_latency 2.6 [get_clocks core_clk]
set_clock_latency 2.3 [get_clocks cfg_clk]
set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set_clock_latency 1.9 [get_pins -of_objects $macro_cells -filter "name == A_CLK"]

# the flops that drive a macro's address, enables or data are scheduled 0.25 ns late, which buys hold at the
# macro pins and costs the same on the write paths
set macro_inputs [get_pins -of_objects $macro_cells \
    -filter "direction == input && (name =~ A_ADDR* || name =~ A_DIN* || name == A_MEN || name == A_WEN || name == A_REN)"]
set late_clock_pins {}
foreach pin [get_fanin -to $macro_inputs -startpoints_only -flat] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst cell] name]]} {
        lappend late_clock_pins [get_pins -of_objects $inst -filter "name == CLK"]
    }
}
set_clock_latency 2.85 $late_clock_pins

if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]} {
    error "constraints leave paths or ports untimed"
}

# parasitics
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
