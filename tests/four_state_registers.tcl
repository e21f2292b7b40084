yosys -import

set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out $::env(OUT_DIR)

# cells and macros
read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# elaboration
read_slang -D SYNTHESIS --top adonara_sc --ignore-assertions {*}$::env(DESIGN_FILES)
hierarchy -check -top adonara_sc

# every register keeps its own name, and array words written in a loop become flops of their own
yosys proc
flatten
memory_collect
memory_map
opt_clean
write_json $out/registers.json

# reset kinds, after the reset multiplexers are folded into the flops
opt_dff
opt_clean
write_json $out/resets.json
