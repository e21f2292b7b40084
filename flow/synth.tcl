yosys -import

set out $::env(STAGE_DIR)
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# cells and macros
read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# elaboration
set slang_args [list -D SYNTHESIS --top adonara_sc --ignore-assertions]
foreach dir $::env(DESIGN_INCLUDES) {
    lappend slang_args -I $dir
}
if {$::env(VTAPS) ne ""} {
    lappend slang_args -G VTAPS=$::env(VTAPS)
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
hierarchy -check -top adonara_sc

# generic synthesis
# no FSM recoding, so that every state register keeps the RTL's encoding, its recovery from an unused code
# and its name
synth -top adonara_sc -flatten -nofsm -run :fine
synth -top adonara_sc -run fine:check -noabc
opt_clean -purge

# flops keep the names of their registers, for equivalence and for scan
splitnets
yosys rename -wire {t:$_*DFF*}

# mapping
# sg13g2_dfrbp_2 and sg13g2_sdfbbp_1 stay out, so that every flop has a scan twin of the same drive
# ABC maps without buffering, since repair_design buffers with the placement in view
set dont_use {sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
# &nf with area recovery maps the same logic to less area than map, and setup still closes after the placement repair
abc -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr -D 10000 \
    -script "+strash;&get -n;&dch -f;&nf -R 1000;&put;topo;stime -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports
tee -o $out/check.txt check -mapped -assert
tee -o $out/cells.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $out/adonara_sc.v
