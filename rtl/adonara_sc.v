module adonara_sc #(
    parameter VTAPS = 2
) (
    input          core_clk,
    input          core_rst_n,

    output [31:0]  fs_awaddr,
    output [7:0]   fs_awlen,
    output [2:0]   fs_awsize,
    output [1:0]   fs_awburst,
    output         fs_awvalid,
    input          fs_awready,
    output [127:0] fs_wdata,
    output [15:0]  fs_wstrb,
    output         fs_wlast,
    output         fs_wvalid,
    input          fs_wready,
    input  [1:0]   fs_bresp,
    input          fs_bvalid,
    output         fs_bready,
    output [31:0]  fs_araddr,
    output [7:0]   fs_arlen,
    output [2:0]   fs_arsize,
    output [1:0]   fs_arburst,
    output         fs_arvalid,
    input          fs_arready,
    input  [127:0] fs_rdata,
    input  [1:0]   fs_rresp,
    input          fs_rlast,
    input          fs_rvalid,
    output         fs_rready,

    input          cfg_clk,
    input          cfg_rst_n,
    input  [11:0]  csr_awaddr,
    input          csr_awvalid,
    output         csr_awready,
    input  [31:0]  csr_wdata,
    input  [3:0]   csr_wstrb,
    input          csr_wvalid,
    output         csr_wready,
    output [1:0]   csr_bresp,
    output         csr_bvalid,
    input          csr_bready,
    input  [11:0]  csr_araddr,
    input          csr_arvalid,
    output         csr_arready,
    output [31:0]  csr_rdata,
    output [1:0]   csr_rresp,
    output         csr_rvalid,
    input          csr_rready,
    output         csr_irq,

    input          vin0_clk,
    input          vin0_rst_n,
    input  [9:0]   vin0_data,
    input          vin1_clk,
    input          vin1_rst_n,
    input  [9:0]   vin1_data,

    input          vout_clk,
    input          vout_rst_n,
    output [9:0]   vout0_data,
    output [9:0]   vout1_data,

    input          test_mode,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [11:0]  scan_out
);

    // chains are stitched after placement
    assign scan_out = 12'd0;

    // resets
    wire core_rst_sync_n;
    wire core_srst_n;
    wire cfg_rst_sync_n;
    wire cfg_srst_n;
    wire vin0_rst_sync_n;
    wire vin1_rst_sync_n;
    wire vout_rst_sync_n;
    wire vin0_event_rst_n;
    wire vin1_event_rst_n;
    wire vout_event_rst_n;
    wire vout_field_rst_n;

    asc_reset_sync u_rst_core (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sync_n),
        .srst_n    (core_srst_n)
    );

    asc_reset_sync u_rst_cfg (
        .clk       (cfg_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (cfg_rst_sync_n),
        .srst_n    (cfg_srst_n)
    );

    asc_reset_sync u_rst_vin0 (
        .clk       (vin0_clk),
        .rst_in_n  (vin0_rst_n),
        .test_mode (test_mode),
        .rst_n     (vin0_rst_sync_n),
        .srst_n    ()
    );

    asc_reset_sync u_rst_vin1 (
        .clk       (vin1_clk),
        .rst_in_n  (vin1_rst_n),
        .test_mode (test_mode),
        .rst_n     (vin1_rst_sync_n),
        .srst_n    ()
    );

    asc_reset_sync u_rst_vout (
        .clk       (vout_clk),
        .rst_in_n  (vout_rst_n),
        .test_mode (test_mode),
        .rst_n     (vout_rst_sync_n),
        .srst_n    ()
    );

    // event and field-start toggles follow the reset of the domain that counts them, so a reset of the source domain alone never shows up as an event
    asc_reset_sync u_rst_cfg_vin0 (
        .clk       (vin0_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (vin0_event_rst_n),
        .srst_n    ()
    );

    asc_reset_sync u_rst_cfg_vin1 (
        .clk       (vin1_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (vin1_event_rst_n),
        .srst_n    ()
    );

    asc_reset_sync u_rst_cfg_vout (
        .clk       (vout_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (vout_event_rst_n),
        .srst_n    ()
    );

    asc_reset_sync u_rst_core_vout (
        .clk       (vout_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (vout_field_rst_n),
        .srst_n    ()
    );

    // registers
    wire [1:0]   ch_enable;
    wire [9:0]   cm_line_pixels0;
    wire [8:0]   cm_in_lines0;
    wire [8:0]   cm_out_lines0;
    wire [12:0]  cm_vstep0;
    wire [1:0]   cm_field_order0;
    wire [8:0]   cm_fs_base0;
    wire [13:0]  cm_mo_base0;
    wire [10:0]  cm_hblank0;
    wire [7:0]   cm_vblank00;
    wire [7:0]   cm_vblank10;
    wire [9:0]   cm_line_pixels1;
    wire [8:0]   cm_in_lines1;
    wire [8:0]   cm_out_lines1;
    wire [12:0]  cm_vstep1;
    wire [1:0]   cm_field_order1;
    wire [8:0]   cm_fs_base1;
    wire [13:0]  cm_mo_base1;
    wire [10:0]  cm_hblank1;
    wire [7:0]   cm_vblank01;
    wire [7:0]   cm_vblank11;

    wire         reg_commit0;
    wire         reg_commit1;
    wire         stage_we;
    wire [2:0]   stage_word;
    wire [31:0]  stage_data;
    wire [255:0] stage_q;
    wire         coef_commit;
    wire [6:0]   coef_set;
    wire         coef_chroma;
    wire         coef_commit_done;

    wire [31:0]  field_status0;
    wire [31:0]  field_status1;
    wire [23:0]  phase_status0;
    wire [23:0]  phase_status1;
    wire [31:0]  advance_count0;
    wire [31:0]  advance_count1;
    wire         ev_incomplete0;
    wire         ev_incomplete1;
    wire         ev_line_err0;
    wire         ev_line_err1;
    wire         ev_fs_rd_err;
    wire         ev_fs_wr_err;
    wire [31:0]  ev_fs_err_addr;

    wire         vin_prot_toggle0;
    wire         vin_prot_toggle1;
    wire         vin_ovf_toggle0;
    wire         vin_ovf_toggle1;
    wire         vout_uf_toggle0;
    wire         vout_uf_toggle1;

    // video front ends and crossings
    wire         vin_enable0;
    wire         vin_enable1;
    wire [1:0]   vout_enable;
    wire         ififo_wr_en0;
    wire         ififo_wr_en1;
    wire [23:0]  ififo_wr_data0;
    wire [23:0]  ififo_wr_data1;
    wire         ififo_full0;
    wire         ififo_full1;
    wire         vin_rd_en0;
    wire         vin_rd_en1;
    wire [23:0]  vin_rd_data0;
    wire [23:0]  vin_rd_data1;
    wire         vin_empty0;
    wire         vin_empty1;

    wire         ofifo_wr_en0;
    wire         ofifo_wr_en1;
    wire [11:0]  ofifo_wr_data0;
    wire [11:0]  ofifo_wr_data1;
    wire [5:0]   ofifo_free0;
    wire [5:0]   ofifo_free1;
    wire         ofifo_flush0;
    wire         ofifo_flush1;
    wire         ofifo_flush_sync0;
    wire         ofifo_flush_sync1;
    wire         ofifo_rd_en0;
    wire         ofifo_rd_en1;
    wire [11:0]  ofifo_rd_data0;
    wire [11:0]  ofifo_rd_data1;
    wire         ofifo_empty0;
    wire         ofifo_empty1;

    wire         vout_field_toggle0;
    wire         vout_field_toggle1;
    wire         vout_field_f0;
    wire         vout_field_f1;
    wire         fstart_toggle0;
    wire         fstart_toggle1;
    wire         fstart_f0;
    wire         fstart_f1;
    wire         vout_late_toggle0;
    wire         vout_late_toggle1;
    wire         late_toggle0;
    wire         late_toggle1;
    wire         vout_line_toggle0;
    wire         vout_line_toggle1;
    wire         line_toggle0;
    wire         line_toggle1;

    // skips over late lines
    wire         skip_flush0;
    wire         skip_flush1;
    wire         ring_clear0;
    wire         ring_clear1;
    wire         rd_flowing;
    wire         rd_stall_end;
    wire         skip_mark0;
    wire         skip_mark1;
    wire [8:0]   skip_lines0;
    wire [8:0]   skip_lines1;
    wire         skip_sof0;
    wire         skip_sof1;
    wire [8:0]   mo_wr_start_line0;
    wire [8:0]   mo_wr_start_line1;

    // core shadows and field events
    wire [9:0]   sh_line_pixels0;
    wire [9:0]   sh_line_pixels1;
    wire [8:0]   sh_in_lines0;
    wire [8:0]   sh_in_lines1;
    wire [8:0]   sh_fs_base0;
    wire [8:0]   sh_fs_base1;
    wire [13:0]  sh_mo_base0;
    wire [13:0]  sh_mo_base1;
    wire         ch_active0;
    wire         ch_active1;
    wire         in_field_start0;
    wire         in_field_start1;
    wire         in_field_end0;
    wire         in_field_end1;
    wire         in_field_good0;
    wire         in_field_good1;
    wire         in_field_f0;
    wire         in_field_f1;
    wire [2:0]   in_wr_slot0;
    wire [2:0]   in_wr_slot1;

    // fill jobs and ring room, macro m = 4 x channel + field
    wire         fj_valid0;
    wire         fj_ready0;
    wire [2:0]   fj_slot0;
    wire [1:0]   fj_n0;
    wire [8:0]   fj_line00;
    wire [8:0]   fj_line10;
    wire [8:0]   fj_line20;
    wire [3:0]   fj_chunks0;
    wire         ring_room0;
    wire         ring_reserve0;

    wire         fj_valid1;
    wire         fj_ready1;
    wire [2:0]   fj_slot1;
    wire [1:0]   fj_n1;
    wire [8:0]   fj_line01;
    wire [8:0]   fj_line11;
    wire [8:0]   fj_line21;
    wire [3:0]   fj_chunks1;
    wire         ring_room1;
    wire         ring_reserve1;

    wire         fj_valid2;
    wire         fj_ready2;
    wire [2:0]   fj_slot2;
    wire [1:0]   fj_n2;
    wire [8:0]   fj_line02;
    wire [8:0]   fj_line12;
    wire [8:0]   fj_line22;
    wire [3:0]   fj_chunks2;
    wire         ring_room2;
    wire         ring_reserve2;

    wire         fj_valid3;
    wire         fj_ready3;
    wire [2:0]   fj_slot3;
    wire [1:0]   fj_n3;
    wire [8:0]   fj_line03;
    wire [8:0]   fj_line13;
    wire [8:0]   fj_line23;
    wire [3:0]   fj_chunks3;
    wire         ring_room3;
    wire         ring_reserve3;

    wire         fj_valid4;
    wire         fj_ready4;
    wire [2:0]   fj_slot4;
    wire [1:0]   fj_n4;
    wire [8:0]   fj_line04;
    wire [8:0]   fj_line14;
    wire [8:0]   fj_line24;
    wire [3:0]   fj_chunks4;
    wire         ring_room4;
    wire         ring_reserve4;

    wire         fj_valid5;
    wire         fj_ready5;
    wire [2:0]   fj_slot5;
    wire [1:0]   fj_n5;
    wire [8:0]   fj_line05;
    wire [8:0]   fj_line15;
    wire [8:0]   fj_line25;
    wire [3:0]   fj_chunks5;
    wire         ring_room5;
    wire         ring_reserve5;

    wire         fj_valid6;
    wire         fj_ready6;
    wire [2:0]   fj_slot6;
    wire [1:0]   fj_n6;
    wire [8:0]   fj_line06;
    wire [8:0]   fj_line16;
    wire [8:0]   fj_line26;
    wire [3:0]   fj_chunks6;
    wire         ring_room6;
    wire         ring_reserve6;

    wire         fj_valid7;
    wire         fj_ready7;
    wire [2:0]   fj_slot7;
    wire [1:0]   fj_n7;
    wire [8:0]   fj_line07;
    wire [8:0]   fj_line17;
    wire [8:0]   fj_line27;
    wire [3:0]   fj_chunks7;
    wire         ring_room7;
    wire         ring_reserve7;
    // staging writes
    wire         st_valid;
    wire         st_ready;
    wire [2:0]   st_macro;
    wire         st_motion;
    wire [5:0]   st_index;
    wire [63:0]  st_data;

    // motion
    wire         mo_rd_req0;
    wire         mo_rd_req1;
    wire [8:0]   mo_rd_line0;
    wire [8:0]   mo_rd_line1;
    wire         mo_rd_done0;
    wire         mo_rd_done1;
    wire         mo_wr_field_start0;
    wire         mo_wr_field_start1;
    wire         mv_valid0;
    wire         mv_valid1;
    wire [3:0]   mv_value0;
    wire [3:0]   mv_value1;
    wire         mv_last0;
    wire         mv_last1;

    // coefficients
    wire         cf_req0;
    wire         cf_req1;
    wire [6:0]   cf_index0;
    wire [6:0]   cf_index1;
    wire         cf_done0;
    wire         cf_done1;
    wire [179:0] coef_y0;
    wire [179:0] coef_y1;
    wire [179:0] coef_c0;
    wire [179:0] coef_c1;

    // passes
    wire         pass_start0;
    wire         pass_start1;
    wire         pass_prime0;
    wire         pass_prime1;
    wire         pass_black0;
    wire         pass_black1;
    wire         pass_sof0;
    wire         pass_sof1;
    wire         start_f0;
    wire         start_f1;
    wire         start_waiting0;
    wire         start_waiting1;
    wire         pass_mprev_en0;
    wire         pass_mprev_en1;
    wire [9:0]   pass_pixels0;
    wire [9:0]   pass_pixels1;
    wire [7:0]   pass_n0;
    wire [7:0]   pass_n1;
    wire         pass_abort0;
    wire         pass_abort1;
    wire         pass_done0;
    wire         pass_done1;
    wire         pass_cut0;
    wire         pass_cut1;
    wire         line_mult_done0;
    wire         line_mult_done1;

    // column bus and credits
    wire         col_valid0;
    wire         col_valid1;
    wire [239:0] col_data0;
    wire [239:0] col_data1;
    wire [3:0]   col_mprev0;
    wire [3:0]   col_mprev1;
    wire         col_first0;
    wire         col_first1;
    wire         col_last0;
    wire         col_last1;
    wire         col_sof0;
    wire         col_sof1;
    wire         col_black0;
    wire         col_black1;
    wire         credit_ok0;
    wire         credit_ok1;
    wire         issue0;
    wire         issue1;

    // registers
    asc_csr u_csr (
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (cfg_rst_sync_n),
        .cfg_srst_n       (cfg_srst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_sync_n),
        .core_srst_n      (core_srst_n),
        .csr_awaddr       (csr_awaddr),
        .csr_awvalid      (csr_awvalid),
        .csr_awready      (csr_awready),
        .csr_wdata        (csr_wdata),
        .csr_wstrb        (csr_wstrb),
        .csr_wvalid       (csr_wvalid),
        .csr_wready       (csr_wready),
        .csr_bresp        (csr_bresp),
        .csr_bvalid       (csr_bvalid),
        .csr_bready       (csr_bready),
        .csr_araddr       (csr_araddr),
        .csr_arvalid      (csr_arvalid),
        .csr_arready      (csr_arready),
        .csr_rdata        (csr_rdata),
        .csr_rresp        (csr_rresp),
        .csr_rvalid       (csr_rvalid),
        .csr_rready       (csr_rready),
        .csr_irq          (csr_irq),
        .ch_enable        (ch_enable),
        .cm_line_pixels0  (cm_line_pixels0),
        .cm_in_lines0     (cm_in_lines0),
        .cm_out_lines0    (cm_out_lines0),
        .cm_vstep0        (cm_vstep0),
        .cm_field_order0  (cm_field_order0),
        .cm_fs_base0      (cm_fs_base0),
        .cm_mo_base0      (cm_mo_base0),
        .cm_hblank0       (cm_hblank0),
        .cm_vblank00      (cm_vblank00),
        .cm_vblank10      (cm_vblank10),
        .cm_line_pixels1  (cm_line_pixels1),
        .cm_in_lines1     (cm_in_lines1),
        .cm_out_lines1    (cm_out_lines1),
        .cm_vstep1        (cm_vstep1),
        .cm_field_order1  (cm_field_order1),
        .cm_fs_base1      (cm_fs_base1),
        .cm_mo_base1      (cm_mo_base1),
        .cm_hblank1       (cm_hblank1),
        .cm_vblank01      (cm_vblank01),
        .cm_vblank11      (cm_vblank11),
        .reg_commit0      (reg_commit0),
        .reg_commit1      (reg_commit1),
        .stage_we         (stage_we),
        .stage_word       (stage_word),
        .stage_data       (stage_data),
        .coef_commit      (coef_commit),
        .coef_set         (coef_set),
        .coef_chroma      (coef_chroma),
        .coef_commit_done (coef_commit_done),
        .stage_q          (stage_q),
        .field_status0    (field_status0),
        .field_status1    (field_status1),
        .phase_status0    (phase_status0),
        .phase_status1    (phase_status1),
        .advance_count0   (advance_count0),
        .advance_count1   (advance_count1),
        .ev_incomplete0   (ev_incomplete0),
        .ev_incomplete1   (ev_incomplete1),
        .ev_line_err0     (ev_line_err0),
        .ev_line_err1     (ev_line_err1),
        .ev_fs_rd_err     (ev_fs_rd_err),
        .ev_fs_wr_err     (ev_fs_wr_err),
        .ev_fs_err_addr   (ev_fs_err_addr),
        .vin_prot_toggle0 (vin_prot_toggle0),
        .vin_prot_toggle1 (vin_prot_toggle1),
        .vin_ovf_toggle0  (vin_ovf_toggle0),
        .vin_ovf_toggle1  (vin_ovf_toggle1),
        .vout_uf_toggle0  (vout_uf_toggle0),
        .vout_uf_toggle1  (vout_uf_toggle1)
    );

    // input channel 0
    asc_sync u_sync_enable_vin0 (
        .clk   (vin0_clk),
        .rst_n (vin0_rst_sync_n),
        .d     (ch_enable[0]),
        .q     (vin_enable0)
    );

    asc_vin u_vin0 (
        .clk             (vin0_clk),
        .rst_n           (vin0_rst_sync_n),
        .event_rst_n     (vin0_event_rst_n),
        .enable          (vin_enable0),
        .data            (vin0_data),
        .fifo_wr_en      (ififo_wr_en0),
        .fifo_wr_data    (ififo_wr_data0),
        .fifo_full       (ififo_full0),
        .prot_err_toggle (vin_prot_toggle0),
        .overflow_toggle (vin_ovf_toggle0)
    );

    asc_async_fifo #(
        .WIDTH     (24),
        .ADDR_BITS (4)
    ) u_ififo0 (
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .wr_clk    (vin0_clk),
        .wr_rst_n  (vin0_rst_sync_n),
        .wr_en     (ififo_wr_en0),
        .wr_data   (ififo_wr_data0),
        .wr_full   (ififo_full0),
        .wr_free   (),
        .wr_flush  (),
        .rd_clk    (core_clk),
        .rd_rst_n  (core_rst_sync_n),
        .rd_en     (vin_rd_en0),
        .rd_data   (vin_rd_data0),
        .rd_empty  (vin_empty0)
    );

    // input channel 1
    asc_sync u_sync_enable_vin1 (
        .clk   (vin1_clk),
        .rst_n (vin1_rst_sync_n),
        .d     (ch_enable[1]),
        .q     (vin_enable1)
    );

    asc_vin u_vin1 (
        .clk             (vin1_clk),
        .rst_n           (vin1_rst_sync_n),
        .event_rst_n     (vin1_event_rst_n),
        .enable          (vin_enable1),
        .data            (vin1_data),
        .fifo_wr_en      (ififo_wr_en1),
        .fifo_wr_data    (ififo_wr_data1),
        .fifo_full       (ififo_full1),
        .prot_err_toggle (vin_prot_toggle1),
        .overflow_toggle (vin_ovf_toggle1)
    );

    asc_async_fifo #(
        .WIDTH     (24),
        .ADDR_BITS (4)
    ) u_ififo1 (
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .wr_clk    (vin1_clk),
        .wr_rst_n  (vin1_rst_sync_n),
        .wr_en     (ififo_wr_en1),
        .wr_data   (ififo_wr_data1),
        .wr_full   (ififo_full1),
        .wr_free   (),
        .wr_flush  (),
        .rd_clk    (core_clk),
        .rd_rst_n  (core_rst_sync_n),
        .rd_en     (vin_rd_en1),
        .rd_data   (vin_rd_data1),
        .rd_empty  (vin_empty1)
    );

    // field control
    asc_field_ctrl u_field_ctrl (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_sync_n),
        .core_srst_n        (core_srst_n),
        .scan_en            (scan_en),
        .ch_enable0         (ch_enable[0]),
        .ch_enable1         (ch_enable[1]),
        .cm_line_pixels0    (cm_line_pixels0),
        .cm_in_lines0       (cm_in_lines0),
        .cm_out_lines0      (cm_out_lines0),
        .cm_vstep0          (cm_vstep0),
        .cm_field_order0    (cm_field_order0),
        .cm_fs_base0        (cm_fs_base0),
        .cm_mo_base0        (cm_mo_base0),
        .cm_line_pixels1    (cm_line_pixels1),
        .cm_in_lines1       (cm_in_lines1),
        .cm_out_lines1      (cm_out_lines1),
        .cm_vstep1          (cm_vstep1),
        .cm_field_order1    (cm_field_order1),
        .cm_fs_base1        (cm_fs_base1),
        .cm_mo_base1        (cm_mo_base1),
        .reg_commit0        (reg_commit0),
        .reg_commit1        (reg_commit1),
        .fstart_toggle0     (fstart_toggle0),
        .fstart_toggle1     (fstart_toggle1),
        .fstart_f0          (fstart_f0),
        .fstart_f1          (fstart_f1),
        .ofifo_flush0       (ofifo_flush_sync0),
        .ofifo_flush1       (ofifo_flush_sync1),
        .sh_line_pixels0    (sh_line_pixels0),
        .sh_line_pixels1    (sh_line_pixels1),
        .sh_in_lines0       (sh_in_lines0),
        .sh_in_lines1       (sh_in_lines1),
        .sh_fs_base0        (sh_fs_base0),
        .sh_fs_base1        (sh_fs_base1),
        .sh_mo_base0        (sh_mo_base0),
        .sh_mo_base1        (sh_mo_base1),
        .ch_active0         (ch_active0),
        .ch_active1         (ch_active1),
        .in_field_start0    (in_field_start0),
        .in_field_start1    (in_field_start1),
        .in_field_end0      (in_field_end0),
        .in_field_end1      (in_field_end1),
        .in_field_good0     (in_field_good0),
        .in_field_good1     (in_field_good1),
        .in_field_f0        (in_field_f0),
        .in_field_f1        (in_field_f1),
        .in_wr_slot0        (in_wr_slot0),
        .in_wr_slot1        (in_wr_slot1),
        .fj_valid0 (fj_valid0),
        .fj_ready0 (fj_ready0),
        .fj_slot0 (fj_slot0),
        .fj_n0 (fj_n0),
        .fj_line00 (fj_line00),
        .fj_line10 (fj_line10),
        .fj_line20 (fj_line20),
        .fj_chunks0 (fj_chunks0),
        .fj_valid1 (fj_valid1),
        .fj_ready1 (fj_ready1),
        .fj_slot1 (fj_slot1),
        .fj_n1 (fj_n1),
        .fj_line01 (fj_line01),
        .fj_line11 (fj_line11),
        .fj_line21 (fj_line21),
        .fj_chunks1 (fj_chunks1),
        .fj_valid2 (fj_valid2),
        .fj_ready2 (fj_ready2),
        .fj_slot2 (fj_slot2),
        .fj_n2 (fj_n2),
        .fj_line02 (fj_line02),
        .fj_line12 (fj_line12),
        .fj_line22 (fj_line22),
        .fj_chunks2 (fj_chunks2),
        .fj_valid3 (fj_valid3),
        .fj_ready3 (fj_ready3),
        .fj_slot3 (fj_slot3),
        .fj_n3 (fj_n3),
        .fj_line03 (fj_line03),
        .fj_line13 (fj_line13),
        .fj_line23 (fj_line23),
        .fj_chunks3 (fj_chunks3),
        .fj_valid4 (fj_valid4),
        .fj_ready4 (fj_ready4),
        .fj_slot4 (fj_slot4),
        .fj_n4 (fj_n4),
        .fj_line04 (fj_line04),
        .fj_line14 (fj_line14),
        .fj_line24 (fj_line24),
        .fj_chunks4 (fj_chunks4),
        .fj_valid5 (fj_valid5),
        .fj_ready5 (fj_ready5),
        .fj_slot5 (fj_slot5),
        .fj_n5 (fj_n5),
        .fj_line05 (fj_line05),
        .fj_line15 (fj_line15),
        .fj_line25 (fj_line25),
        .fj_chunks5 (fj_chunks5),
        .fj_valid6 (fj_valid6),
        .fj_ready6 (fj_ready6),
        .fj_slot6 (fj_slot6),
        .fj_n6 (fj_n6),
        .fj_line06 (fj_line06),
        .fj_line16 (fj_line16),
        .fj_line26 (fj_line26),
        .fj_chunks6 (fj_chunks6),
        .fj_valid7 (fj_valid7),
        .fj_ready7 (fj_ready7),
        .fj_slot7 (fj_slot7),
        .fj_n7 (fj_n7),
        .fj_line07 (fj_line07),
        .fj_line17 (fj_line17),
        .fj_line27 (fj_line27),
        .fj_chunks7 (fj_chunks7),
        .mo_rd_req0         (mo_rd_req0),
        .mo_rd_req1         (mo_rd_req1),
        .mo_rd_line0        (mo_rd_line0),
        .mo_rd_line1        (mo_rd_line1),
        .mo_rd_done0        (mo_rd_done0),
        .mo_rd_done1        (mo_rd_done1),
        .mo_wr_field_start0 (mo_wr_field_start0),
        .mo_wr_field_start1 (mo_wr_field_start1),
        .cf_req0            (cf_req0),
        .cf_req1            (cf_req1),
        .cf_index0          (cf_index0),
        .cf_index1          (cf_index1),
        .cf_done0           (cf_done0),
        .cf_done1           (cf_done1),
        .line_mult_done0    (line_mult_done0),
        .line_mult_done1    (line_mult_done1),
        .pass_start0        (pass_start0),
        .pass_start1        (pass_start1),
        .pass_prime0        (pass_prime0),
        .pass_prime1        (pass_prime1),
        .pass_black0        (pass_black0),
        .pass_black1        (pass_black1),
        .pass_sof0          (pass_sof0),
        .pass_sof1          (pass_sof1),
        .start_f0           (start_f0),
        .start_f1           (start_f1),
        .start_waiting0     (start_waiting0),
        .start_waiting1     (start_waiting1),
        .pass_mprev_en0     (pass_mprev_en0),
        .pass_mprev_en1     (pass_mprev_en1),
        .pass_pixels0       (pass_pixels0),
        .pass_pixels1       (pass_pixels1),
        .pass_n0            (pass_n0),
        .pass_n1            (pass_n1),
        .pass_abort0        (pass_abort0),
        .pass_abort1        (pass_abort1),
        .pass_done0         (pass_done0),
        .pass_done1         (pass_done1),
        .pass_cut0          (pass_cut0),
        .pass_cut1          (pass_cut1),
        .line_toggle0       (line_toggle0),
        .line_toggle1       (line_toggle1),
        .skip_flush0        (skip_flush0),
        .skip_flush1        (skip_flush1),
        .ring_clear0        (ring_clear0),
        .ring_clear1        (ring_clear1),
        .rd_flowing         (rd_flowing),
        .rd_stall_end       (rd_stall_end),
        .skip_mark0         (skip_mark0),
        .skip_mark1         (skip_mark1),
        .skip_lines0        (skip_lines0),
        .skip_lines1        (skip_lines1),
        .skip_sof0          (skip_sof0),
        .skip_sof1          (skip_sof1),
        .mo_wr_start_line0  (mo_wr_start_line0),
        .mo_wr_start_line1  (mo_wr_start_line1),
        .field_status0      (field_status0),
        .field_status1      (field_status1),
        .phase_status0      (phase_status0),
        .phase_status1      (phase_status1),
        .advance_count0     (advance_count0),
        .advance_count1     (advance_count1),
        .ev_incomplete0     (ev_incomplete0),
        .ev_incomplete1     (ev_incomplete1)
    );

    // field-store port
    asc_fs_port u_fs_port (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_sync_n),
        .scan_en            (scan_en),
        .fs_awaddr          (fs_awaddr),
        .fs_awlen           (fs_awlen),
        .fs_awsize          (fs_awsize),
        .fs_awburst         (fs_awburst),
        .fs_awvalid         (fs_awvalid),
        .fs_awready         (fs_awready),
        .fs_wdata           (fs_wdata),
        .fs_wstrb           (fs_wstrb),
        .fs_wlast           (fs_wlast),
        .fs_wvalid          (fs_wvalid),
        .fs_wready          (fs_wready),
        .fs_bresp           (fs_bresp),
        .fs_bvalid          (fs_bvalid),
        .fs_bready          (fs_bready),
        .fs_araddr          (fs_araddr),
        .fs_arlen           (fs_arlen),
        .fs_arsize          (fs_arsize),
        .fs_arburst         (fs_arburst),
        .fs_arvalid         (fs_arvalid),
        .fs_arready         (fs_arready),
        .fs_rdata           (fs_rdata),
        .fs_rresp           (fs_rresp),
        .fs_rlast           (fs_rlast),
        .fs_rvalid          (fs_rvalid),
        .fs_rready          (fs_rready),
        .vin_rd_en0         (vin_rd_en0),
        .vin_rd_en1         (vin_rd_en1),
        .vin_rd_data0       (vin_rd_data0),
        .vin_rd_data1       (vin_rd_data1),
        .vin_empty0         (vin_empty0),
        .vin_empty1         (vin_empty1),
        .sh_line_pixels0    (sh_line_pixels0),
        .sh_line_pixels1    (sh_line_pixels1),
        .sh_in_lines0       (sh_in_lines0),
        .sh_in_lines1       (sh_in_lines1),
        .sh_fs_base0        (sh_fs_base0),
        .sh_fs_base1        (sh_fs_base1),
        .sh_mo_base0        (sh_mo_base0),
        .sh_mo_base1        (sh_mo_base1),
        .ch_active0         (ch_active0),
        .ch_active1         (ch_active1),
        .in_field_start0    (in_field_start0),
        .in_field_start1    (in_field_start1),
        .in_field_end0      (in_field_end0),
        .in_field_end1      (in_field_end1),
        .in_field_good0     (in_field_good0),
        .in_field_good1     (in_field_good1),
        .in_field_f0        (in_field_f0),
        .in_field_f1        (in_field_f1),
        .in_wr_slot0        (in_wr_slot0),
        .in_wr_slot1        (in_wr_slot1),
        .fj_valid0 (fj_valid0),
        .fj_ready0 (fj_ready0),
        .fj_slot0 (fj_slot0),
        .fj_n0 (fj_n0),
        .fj_line00 (fj_line00),
        .fj_line10 (fj_line10),
        .fj_line20 (fj_line20),
        .fj_chunks0 (fj_chunks0),
        .fj_valid1 (fj_valid1),
        .fj_ready1 (fj_ready1),
        .fj_slot1 (fj_slot1),
        .fj_n1 (fj_n1),
        .fj_line01 (fj_line01),
        .fj_line11 (fj_line11),
        .fj_line21 (fj_line21),
        .fj_chunks1 (fj_chunks1),
        .fj_valid2 (fj_valid2),
        .fj_ready2 (fj_ready2),
        .fj_slot2 (fj_slot2),
        .fj_n2 (fj_n2),
        .fj_line02 (fj_line02),
        .fj_line12 (fj_line12),
        .fj_line22 (fj_line22),
        .fj_chunks2 (fj_chunks2),
        .fj_valid3 (fj_valid3),
        .fj_ready3 (fj_ready3),
        .fj_slot3 (fj_slot3),
        .fj_n3 (fj_n3),
        .fj_line03 (fj_line03),
        .fj_line13 (fj_line13),
        .fj_line23 (fj_line23),
        .fj_chunks3 (fj_chunks3),
        .fj_valid4 (fj_valid4),
        .fj_ready4 (fj_ready4),
        .fj_slot4 (fj_slot4),
        .fj_n4 (fj_n4),
        .fj_line04 (fj_line04),
        .fj_line14 (fj_line14),
        .fj_line24 (fj_line24),
        .fj_chunks4 (fj_chunks4),
        .fj_valid5 (fj_valid5),
        .fj_ready5 (fj_ready5),
        .fj_slot5 (fj_slot5),
        .fj_n5 (fj_n5),
        .fj_line05 (fj_line05),
        .fj_line15 (fj_line15),
        .fj_line25 (fj_line25),
        .fj_chunks5 (fj_chunks5),
        .fj_valid6 (fj_valid6),
        .fj_ready6 (fj_ready6),
        .fj_slot6 (fj_slot6),
        .fj_n6 (fj_n6),
        .fj_line06 (fj_line06),
        .fj_line16 (fj_line16),
        .fj_line26 (fj_line26),
        .fj_chunks6 (fj_chunks6),
        .fj_valid7 (fj_valid7),
        .fj_ready7 (fj_ready7),
        .fj_slot7 (fj_slot7),
        .fj_n7 (fj_n7),
        .fj_line07 (fj_line07),
        .fj_line17 (fj_line17),
        .fj_line27 (fj_line27),
        .fj_chunks7 (fj_chunks7),
        .ring_room0 (ring_room0),
        .ring_room1 (ring_room1),
        .ring_room2 (ring_room2),
        .ring_room3 (ring_room3),
        .ring_room4 (ring_room4),
        .ring_room5 (ring_room5),
        .ring_room6 (ring_room6),
        .ring_room7 (ring_room7),
        .ring_reserve0 (ring_reserve0),
        .ring_reserve1 (ring_reserve1),
        .ring_reserve2 (ring_reserve2),
        .ring_reserve3 (ring_reserve3),
        .ring_reserve4 (ring_reserve4),
        .ring_reserve5 (ring_reserve5),
        .ring_reserve6 (ring_reserve6),
        .ring_reserve7 (ring_reserve7),
        .st_valid           (st_valid),
        .st_ready           (st_ready),
        .st_macro           (st_macro),
        .st_motion          (st_motion),
        .st_index           (st_index),
        .st_data            (st_data),
        .mo_rd_req0         (mo_rd_req0),
        .mo_rd_req1         (mo_rd_req1),
        .mo_rd_line0        (mo_rd_line0),
        .mo_rd_line1        (mo_rd_line1),
        .mo_rd_done0        (mo_rd_done0),
        .mo_rd_done1        (mo_rd_done1),
        .mo_wr_field_start0 (mo_wr_field_start0),
        .mo_wr_field_start1 (mo_wr_field_start1),
        .mo_wr_start_line0  (mo_wr_start_line0),
        .mo_wr_start_line1  (mo_wr_start_line1),
        .skip_flush0        (skip_flush0),
        .skip_flush1        (skip_flush1),
        .rd_flowing         (rd_flowing),
        .rd_stall_end       (rd_stall_end),
        .mv_valid0          (mv_valid0),
        .mv_valid1          (mv_valid1),
        .mv_value0          (mv_value0),
        .mv_value1          (mv_value1),
        .mv_last0           (mv_last0),
        .mv_last1           (mv_last1),
        .ev_line_err0       (ev_line_err0),
        .ev_line_err1       (ev_line_err1),
        .ev_fs_rd_err       (ev_fs_rd_err),
        .ev_fs_wr_err       (ev_fs_wr_err),
        .ev_fs_err_addr     (ev_fs_err_addr)
    );

    // line buffers
    asc_line_store u_line_store (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_sync_n),
        .core_srst_n        (core_srst_n),
        .scan_en            (scan_en),
        .pass_start0        (pass_start0),
        .pass_start1        (pass_start1),
        .pass_prime0        (pass_prime0),
        .pass_prime1        (pass_prime1),
        .pass_black0        (pass_black0),
        .pass_black1        (pass_black1),
        .pass_sof0          (pass_sof0),
        .pass_sof1          (pass_sof1),
        .pass_mprev_en0     (pass_mprev_en0),
        .pass_mprev_en1     (pass_mprev_en1),
        .pass_pixels0       (pass_pixels0),
        .pass_pixels1       (pass_pixels1),
        .pass_n0            (pass_n0),
        .pass_n1            (pass_n1),
        .pass_abort0        (pass_abort0),
        .pass_abort1        (pass_abort1),
        .pass_done0         (pass_done0),
        .pass_done1         (pass_done1),
        .pass_cut0          (pass_cut0),
        .pass_cut1          (pass_cut1),
        .ring_room0 (ring_room0),
        .ring_room1 (ring_room1),
        .ring_room2 (ring_room2),
        .ring_room3 (ring_room3),
        .ring_room4 (ring_room4),
        .ring_room5 (ring_room5),
        .ring_room6 (ring_room6),
        .ring_room7 (ring_room7),
        .ring_reserve0 (ring_reserve0),
        .ring_reserve1 (ring_reserve1),
        .ring_reserve2 (ring_reserve2),
        .ring_reserve3 (ring_reserve3),
        .ring_reserve4 (ring_reserve4),
        .ring_reserve5 (ring_reserve5),
        .ring_reserve6 (ring_reserve6),
        .ring_reserve7 (ring_reserve7),
        .st_valid           (st_valid),
        .st_ready           (st_ready),
        .st_macro           (st_macro),
        .st_motion          (st_motion),
        .st_index           (st_index),
        .st_data            (st_data),
        .col_valid0         (col_valid0),
        .col_valid1         (col_valid1),
        .col_data0          (col_data0),
        .col_data1          (col_data1),
        .col_mprev0         (col_mprev0),
        .col_mprev1         (col_mprev1),
        .col_first0         (col_first0),
        .col_first1         (col_first1),
        .col_last0          (col_last0),
        .col_last1          (col_last1),
        .col_sof0           (col_sof0),
        .col_sof1           (col_sof1),
        .col_black0         (col_black0),
        .col_black1         (col_black1),
        .credit_ok0         (credit_ok0),
        .credit_ok1         (credit_ok1),
        .issue0             (issue0),
        .issue1             (issue1),
        .skip_flush0        (skip_flush0),
        .skip_flush1        (skip_flush1),
        .ring_clear0        (ring_clear0),
        .ring_clear1        (ring_clear1)
    );

    // coefficients
    asc_coef_store u_coef_store (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_sync_n),
        .core_srst_n        (core_srst_n),
        .scan_en            (scan_en),
        .stage_we           (stage_we),
        .stage_word         (stage_word),
        .stage_data         (stage_data),
        .stage_q            (stage_q),
        .coef_commit        (coef_commit),
        .coef_set           (coef_set),
        .coef_chroma        (coef_chroma),
        .coef_commit_done   (coef_commit_done),
        .cf_req0            (cf_req0),
        .cf_req1            (cf_req1),
        .cf_index0          (cf_index0),
        .cf_index1          (cf_index1),
        .cf_done0           (cf_done0),
        .cf_done1           (cf_done1),
        .coef_y0            (coef_y0),
        .coef_y1            (coef_y1),
        .coef_c0            (coef_c0),
        .coef_c1            (coef_c1)
    );

    // interpolator and motion
    asc_interp #(
        .VTAPS (VTAPS)
    ) u_interp (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_sync_n),
        .core_srst_n        (core_srst_n),
        .scan_en            (scan_en),
        .col_valid0         (col_valid0),
        .col_valid1         (col_valid1),
        .col_data0          (col_data0),
        .col_data1          (col_data1),
        .col_mprev0         (col_mprev0),
        .col_mprev1         (col_mprev1),
        .col_first0         (col_first0),
        .col_first1         (col_first1),
        .col_last0          (col_last0),
        .col_last1          (col_last1),
        .col_sof0           (col_sof0),
        .col_sof1           (col_sof1),
        .col_black0         (col_black0),
        .col_black1         (col_black1),
        .credit_ok0         (credit_ok0),
        .credit_ok1         (credit_ok1),
        .issue0             (issue0),
        .issue1             (issue1),
        .coef_y0            (coef_y0),
        .coef_y1            (coef_y1),
        .coef_c0            (coef_c0),
        .coef_c1            (coef_c1),
        .start_f0           (start_f0),
        .start_f1           (start_f1),
        .start_waiting0     (start_waiting0),
        .start_waiting1     (start_waiting1),
        .ofifo_wr_en0       (ofifo_wr_en0),
        .ofifo_wr_en1       (ofifo_wr_en1),
        .ofifo_wr_data0     (ofifo_wr_data0),
        .ofifo_wr_data1     (ofifo_wr_data1),
        .ofifo_free0        (ofifo_free0),
        .ofifo_flush0       (ofifo_flush0),
        .ofifo_free1        (ofifo_free1),
        .ofifo_flush1       (ofifo_flush1),
        .late_toggle0       (late_toggle0),
        .late_toggle1       (late_toggle1),
        .skip_mark0         (skip_mark0),
        .skip_mark1         (skip_mark1),
        .skip_lines0        (skip_lines0),
        .skip_lines1        (skip_lines1),
        .skip_sof0          (skip_sof0),
        .skip_sof1          (skip_sof1),
        .line_mult_done0    (line_mult_done0),
        .line_mult_done1    (line_mult_done1),
        .mv_valid0          (mv_valid0),
        .mv_valid1          (mv_valid1),
        .mv_value0          (mv_value0),
        .mv_value1          (mv_value1),
        .mv_last0           (mv_last0),
        .mv_last1           (mv_last1)
    );

    // output crossings
    asc_async_fifo #(
        .WIDTH     (12),
        .ADDR_BITS (5)
    ) u_ofifo0 (
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .wr_clk    (core_clk),
        .wr_rst_n  (core_rst_sync_n),
        .wr_en     (ofifo_wr_en0),
        .wr_data   (ofifo_wr_data0),
        .wr_full   (),
        .wr_free   (ofifo_free0),
        .wr_flush  (ofifo_flush0),
        .rd_clk    (vout_clk),
        .rd_rst_n  (vout_rst_sync_n),
        .rd_en     (ofifo_rd_en0),
        .rd_data   (ofifo_rd_data0),
        .rd_empty  (ofifo_empty0)
    );

    asc_async_fifo #(
        .WIDTH     (12),
        .ADDR_BITS (5)
    ) u_ofifo1 (
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .wr_clk    (core_clk),
        .wr_rst_n  (core_rst_sync_n),
        .wr_en     (ofifo_wr_en1),
        .wr_data   (ofifo_wr_data1),
        .wr_full   (),
        .wr_free   (ofifo_free1),
        .wr_flush  (ofifo_flush1),
        .rd_clk    (vout_clk),
        .rd_rst_n  (vout_rst_sync_n),
        .rd_en     (ofifo_rd_en1),
        .rd_data   (ofifo_rd_data1),
        .rd_empty  (ofifo_empty1)
    );

    asc_sync #(
        .WIDTH (2)
    ) u_sync_enable_vout (
        .clk   (vout_clk),
        .rst_n (vout_rst_sync_n),
        .d     (ch_enable),
        .q     (vout_enable)
    );

    asc_sync #(
        .WIDTH (2)
    ) u_sync_fstart0 (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     ({vout_field_f0, vout_field_toggle0}),
        .q     ({fstart_f0, fstart_toggle0})
    );

    asc_sync #(
        .WIDTH (2)
    ) u_sync_fstart1 (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     ({vout_field_f1, vout_field_toggle1}),
        .q     ({fstart_f1, fstart_toggle1})
    );

    asc_sync #(
        .WIDTH (2)
    ) u_sync_late (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     ({vout_late_toggle1, vout_late_toggle0}),
        .q     ({late_toggle1, late_toggle0})
    );

    asc_sync #(
        .WIDTH (2)
    ) u_sync_line (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     ({vout_line_toggle1, vout_line_toggle0}),
        .q     ({line_toggle1, line_toggle0})
    );

    // the flush follows the vout reset asynchronously, so field control sees it through a synchronizer
    asc_sync #(
        .WIDTH (2)
    ) u_sync_flush (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     ({ofifo_flush1, ofifo_flush0}),
        .q     ({ofifo_flush_sync1, ofifo_flush_sync0})
    );

    // output formatters
    asc_vout u_vout0 (
        .clk              (vout_clk),
        .rst_n            (vout_rst_sync_n),
        .field_rst_n      (vout_field_rst_n),
        .event_rst_n      (vout_event_rst_n),
        .enable           (vout_enable[0]),
        .line_pixels      (cm_line_pixels0),
        .out_lines        (cm_out_lines0),
        .hblank           (cm_hblank0),
        .vblank0          (cm_vblank00),
        .vblank1          (cm_vblank10),
        .fifo_rd_en       (ofifo_rd_en0),
        .fifo_rd_data     (ofifo_rd_data0),
        .fifo_empty       (ofifo_empty0),
        .data             (vout0_data),
        .field_toggle     (vout_field_toggle0),
        .field_f          (vout_field_f0),
        .late_toggle      (vout_late_toggle0),
        .line_toggle      (vout_line_toggle0),
        .underflow_toggle (vout_uf_toggle0)
    );

    asc_vout u_vout1 (
        .clk              (vout_clk),
        .rst_n            (vout_rst_sync_n),
        .field_rst_n      (vout_field_rst_n),
        .event_rst_n      (vout_event_rst_n),
        .enable           (vout_enable[1]),
        .line_pixels      (cm_line_pixels1),
        .out_lines        (cm_out_lines1),
        .hblank           (cm_hblank1),
        .vblank0          (cm_vblank01),
        .vblank1          (cm_vblank11),
        .fifo_rd_en       (ofifo_rd_en1),
        .fifo_rd_data     (ofifo_rd_data1),
        .fifo_empty       (ofifo_empty1),
        .data             (vout1_data),
        .field_toggle     (vout_field_toggle1),
        .field_f          (vout_field_f1),
        .late_toggle      (vout_late_toggle1),
        .line_toggle      (vout_line_toggle1),
        .underflow_toggle (vout_uf_toggle1)
    );

endmodule
