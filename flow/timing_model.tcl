source flow/settings.tcl
source flow/corners.tcl

# one corner a session, since with several loaded every view gets the slow corner's clock-to-output
set corner $::env(CORNER)
read_corner_liberty $corner
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# constraints
# the hand-off constraints without the port drivers, because write_timing_model counts a driving cell into every
# arc and the chip brings its own. it leaves the source latency out, so the cfg_clk arcs count from the pin and
# the divider ahead of it stays the chip's
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(SDC)

write_timing_model -library_name adonara_sc_$corner $::env(STAGE_DIR)/adonara_sc_$corner.lib
