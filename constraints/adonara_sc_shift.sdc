# tester clocks
# every clock port carries the 25 MHz tester clock, and cfg_clk comes from the same tester channel as core_clk
# with the divider bypassed, so it is generated from core_clk at the same rate and cfg to core stays synchronous
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk]
create_clock -name vin0_clk -period 40.0 [get_ports vin0_clk]
create_clock -name vin1_clk -period 40.0 [get_ports vin1_clk]
create_clock -name vout_clk -period 40.0 [get_ports vout_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# test_mode bypasses the reset synchronizers, and scan_en selects the scan input of every flop and opens every
# clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# resets
# the tester holds every reset inactive through the shift, and with the synchronizers bypassed the reset ports
# would otherwise time as data into every flop
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n vin0_rst_n vin1_rst_n vout_rst_n}]

source constraints/adonara_sc_common.sdc

# tester budgets
# every data port is strobed by the tester a quarter period from the mean clock arrival of its domain
set core_clock [at_mean_arrival core_clk]
set cfg_clock [at_mean_arrival cfg_clk]
set vin0_clock [at_mean_arrival vin0_clk]
set vin1_clock [at_mean_arrival vin1_clk]
set vout_clock [at_mean_arrival vout_clk]

set fs_inputs [get_ports -filter "direction == input" fs_*]
set fs_outputs [get_ports -filter "direction == output" fs_*]
set_input_delay {*}$core_clock -max 10.0 $fs_inputs
set_input_delay {*}$core_clock -min 0.0 $fs_inputs
set_output_delay {*}$core_clock -max 10.0 $fs_outputs
set_output_delay {*}$core_clock -min 0.0 $fs_outputs

set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$cfg_clock -max 10.0 $csr_inputs
set_input_delay {*}$cfg_clock -min 0.0 $csr_inputs
set_output_delay {*}$cfg_clock -max 10.0 $csr_outputs
set_output_delay {*}$cfg_clock -min 0.0 $csr_outputs

set_input_delay {*}$vin0_clock -max 10.0 [get_ports vin0_data*]
set_input_delay {*}$vin0_clock -min 0.0 [get_ports vin0_data*]
set_input_delay {*}$vin1_clock -max 10.0 [get_ports vin1_data*]
set_input_delay {*}$vin1_clock -min 0.0 [get_ports vin1_data*]
set_output_delay {*}$vout_clock -max 10.0 [get_ports {vout0_data* vout1_data*}]
set_output_delay {*}$vout_clock -min 0.0 [get_ports {vout0_data* vout1_data*}]

# scan ports
set scan_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk vin0_clk vin1_clk vout_clk}
for {set chain 0} {$chain < 12} {incr chain} {
    set chain_clock [at_mean_arrival [lindex $scan_clocks $chain]]
    set_input_delay {*}$chain_clock -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}
