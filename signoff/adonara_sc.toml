include = ["signoff/adonara_sc.limits.toml", "signoff/adonara_sc.power.toml"]
design = "design.json"

# about 96,000 placed cells and a 5.8 mm2 die: every tool gets four times its time-out
patience = 4

# cfg_clk is core_clk divided by two upstream, a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/adonara_sc/synth/adonara_sc.v"
odb = "build/adonara_sc/final/adonara_sc.odb"
gds = "build/adonara_sc/final/adonara_sc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/adonara_sc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adonara_sc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched by location after placement"

# constant fields of the field-store port
[[allow]]
what = "constant_output"
names = ["fs_awsize", "fs_arsize", "fs_awburst", "fs_arburst", "fs_wstrb"]
reason = "every burst is INCR of 16-byte beats with all strobes set, so size, burst and strobes are tied"

[[allow]]
what = "constant_output"
names = ["fs_awaddr[0]", "fs_awaddr[1]", "fs_awaddr[2]", "fs_awaddr[3]"]
reason = "write addresses are 16-byte aligned"

[[allow]]
what = "constant_output"
names = ["fs_araddr[0]", "fs_araddr[1]", "fs_araddr[2]", "fs_araddr[3]", "fs_araddr[4]", "fs_araddr[5]", "fs_araddr[6]"]
reason = "reads start on 128-byte boundaries: a fill read is one 8-beat chunk and a motion read starts a 512-byte line"

[[allow]]
what = "constant_output"
names = ["fs_awlen[2]", "fs_awlen[3]", "fs_awlen[4]", "fs_awlen[5]", "fs_awlen[6]", "fs_awlen[7]"]
reason = "writes are of 1 beat (motion) or 4 beats (input line)"

[[allow]]
what = "constant_output"
names = ["fs_arlen[5]", "fs_arlen[6]", "fs_arlen[7]"]
reason = "reads are of 8 beats (fill) or at most 23 beats (a motion line of 720 pixels), and the beat count has five bits"

# responses
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register port answers only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["fs_bresp[0]", "fs_rresp[0]"]
reason = "SLVERR and DECERR are handled alike, so only bit 1 of a response is read"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.stage*", "u_rst_core_vout.stage*"]
modes = ["func"]
reason = "core reset, released in core and in vout for the field-start toggles"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_cfg.stage*", "u_rst_cfg_vin0.stage*", "u_rst_cfg_vin1.stage*", "u_rst_cfg_vout.stage*"]
modes = ["func"]
reason = "register reset, released in cfg and in each video domain for the event toggles"

[[crossing]]
scheme = "reset"
from = ["vin0_rst_n", "vin1_rst_n", "vout_rst_n"]
to = ["u_rst_vin0.stage*", "u_rst_vin1.stage*", "u_rst_vout.stage*"]
modes = ["func"]
reason = "video resets, each released in its own domain"

# fifo reset handshakes
[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2", "u_rst_vin0.stage2", "u_rst_vin1.stage2", "u_rst_vout.stage2"]
to = ["u_ififo*.u_wr_rst.stage*", "u_ififo*.u_rd_rst.stage*", "u_ofifo*.u_wr_rst.stage*", "u_ofifo*.u_rd_rst.stage*"]
modes = ["func"]
reason = "a reset on either side of a FIFO is released into the far side through that side's reset synchronizer"

# fifo pointers
# rd_binary's top bit is also the Gray code's top bit, and u_wr_gray_sync.d is the write side's Gray register
[[crossing]]
scheme = "synchroniser"
from = ["u_ififo*.rd_gray", "u_ififo*.rd_binary[4]", "u_ififo*.u_wr_gray_sync.d", "u_ofifo*.rd_gray", "u_ofifo*.rd_binary[5]", "u_ofifo*.u_wr_gray_sync.d"]
reason = "Gray pointer of an asynchronous FIFO"

# fifo words
[[crossing]]
scheme = "qualified"
from = ["u_ififo*.entry[*].word", "u_ofifo*.entry[*].word"]
reason = "a word is written on the edge that moves the Gray write pointer and read only once that pointer has passed u_wr_gray_sync"

# toggles and enables
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.vin_ovf_toggle*", "u_csr.vin_prot_toggle*", "u_csr.vout_uf_toggle*"]
reason = "event toggles from the video domains, counted in cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_vout*.field_toggle", "u_vout*.field_f"]
reason = "output field start toggle, and the field's F bit held for the whole field"

[[crossing]]
scheme = "synchroniser"
from = ["u_vout*.late_toggle"]
reason = "late-line toggle of each formatter, seen in core"

[[crossing]]
scheme = "synchroniser"
from = ["u_vout*.line_toggle"]
reason = "active-line SAV toggle of each formatter, counted in core"

[[crossing]]
scheme = "synchroniser"
from = ["u_field_ctrl.ch_enable*"]
reason = "channel enables held in core"

# output raster
[[crossing]]
scheme = "static"
from = ["cm_line_pixels*", "cm_out_lines*", "cm_hblank*", "cm_vblank*"]
reason = "committed raster registers, which the formatter takes at once and the host may change only while the channel is disabled"

# ports that the specification's budgets leave out
[[timing.port]]
name = ["*_clk", "*_rst_n"]
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

# every port in scan shift, strobed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10
