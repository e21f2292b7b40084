source flow/settings.tcl

read_db $::env(DB)
source flow/views.tcl
source flow/tree_timing.tcl
read_spef -corner slow $::env(SPEF_PREFIX)_slow.spef
read_spef -corner fast $::env(SPEF_PREFIX)_fast.spef

set report_dir $::env(REPORT_DIR)
source flow/report.tcl
