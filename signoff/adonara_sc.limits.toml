kind = "block"
kit = "ihp-sg13g2"

# planned cells, corrected at the first synthesis with VTAPS 2
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "vin*_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.111]

[[timing.clock]]
name = "vout_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.111]

# field-store port, counted from the port registers' mean clock arrival
[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# video ports are timed at the pins, since each clock arrives with its data
[[timing.port]]
name = "vin*_data*"
modes = ["func"]
input_ns = [3.0, 15.0]
driver = "sg13g2_buf_2"
load_ff = 10
against = "pin"

[[timing.port]]
name = "vout*_data*"
modes = ["func"]
output_ns = [0.0, 17.0]
driver = "sg13g2_buf_2"
load_ff = 10
against = "pin"

# both channels during active lines, from the workload run
[[goal]]
figure = "bench_output_msps"
min = 54.0

# outline at 52% utilization for the routed design's 1.686 mm2 of standard cells, square
[[goal]]
figure = "die_area_um2"
max = 5935000
