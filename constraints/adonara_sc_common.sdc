# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# reset inputs
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_input_delay -clock vin0_clk 0.0 [get_ports vin0_rst_n]
set_input_delay -clock vin1_clk 0.0 [get_ports vin1_rst_n]
set_input_delay -clock vout_clk 0.0 [get_ports vout_rst_n]

# a reset port is asynchronous and reaches only its reset synchronizer, whose stages must see the release
# within one edge of each other, so each port is bounded by the period of its own domain
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay 37.0 -ignore_clock_latency -from [get_ports {vin0_rst_n vin1_rst_n vout_rst_n}]
set_false_path -hold -from [get_ports {vin0_rst_n vin1_rst_n vout_rst_n}]

# input fifos, vin to core
# the write pointer steps at most once a vin cycle. its Gray bus and the FIFO words behind it are bounded by the
# core period, the period of the reading side, so that the read side never captures a code that is none of two
# neighbours
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks vin0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vin0_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks vin1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vin1_clk] -to [get_clocks core_clk]

# the read pointer's Gray bus, the reset handshake back to the write side and the channel enable are launched at
# the core rate and get the core period too
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vin0_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vin0_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vin1_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vin1_clk]

# output fifos, core to vout
# the write pointer, the FIFO words and the channel enables are launched at the core rate and bounded by the core
# period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vout_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vout_clk]

# the read pointers, the output field start toggles with their F bits, the late line and SAV toggles and the
# reset handshake are captured in core and bounded by the core period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks vout_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vout_clk] -to [get_clocks core_clk]

# register crossings to and from the video domains
# the static output raster registers go to vout and the event toggles come back from every video domain, each
# bounded by the register period, the shorter of the two
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks {vin0_clk vin1_clk vout_clk}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {vin0_clk vin1_clk vout_clk}]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {vin0_clk vin1_clk vout_clk}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks {vin0_clk vin1_clk vout_clk}] -to [get_clocks cfg_clk]
