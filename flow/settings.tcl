# kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set line_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set coef_macro RM_IHPSG13_1P_512x64_c2_bm_bist

# floorplan
# the core is sized for 52% after scan, tree and repair. on the routed rebuild the cells grew 20.4% from the
# scan netlist (1,399,742 to 1,686,022 um2), so the floorplan reserves that on top of it
set target_utilization 0.52
set growth_allowance 1.205
set macro_halo 10.0
set macro_channel 90.0
set min_centre_band 500.0
# the die-to-core margin holds only the pins (no supply ring): 3.84 um across and one row up and down
set core_margin 3.78
set min_south_band 150.0
set max_aspect 1.5
set channel_density 40

# outline
# fixed so that later netlists keep the core that the chip has planned for. the core of 2,426.88 x 2,426.76 um
# routed at 52.5% (1,731,435 um2 of cells, flow 83307b3) against 52% within half a point, so it takes another
# 3.36 um across, the most that keeps the die within the outline's 5,935,000 um2 (2,437.92 x 2,434.32 um):
# 52.4% for the same cells
set frozen_core {2430.24 2426.76}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# power grid
set supply_pin_layer TopMetal1
set strap_pitch 75.6

# placement
set placement_density 0.60

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
