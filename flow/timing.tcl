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

if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]} {
    error "constraints leave paths or ports untimed"
}

# parasitics
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
