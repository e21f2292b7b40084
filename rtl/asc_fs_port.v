module asc_fs_port (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          scan_en,

    output reg  [31:0]   fs_awaddr,
    output reg  [7:0]    fs_awlen,
    output wire [2:0]    fs_awsize,
    output wire [1:0]    fs_awburst,
    output reg           fs_awvalid,
    input  wire          fs_awready,
    output reg  [127:0]  fs_wdata,
    output wire [15:0]   fs_wstrb,
    output reg           fs_wlast,
    output reg           fs_wvalid,
    input  wire          fs_wready,
    input  wire [1:0]    fs_bresp,
    input  wire          fs_bvalid,
    output reg           fs_bready,
    output reg  [31:0]   fs_araddr,
    output reg  [7:0]    fs_arlen,
    output wire [2:0]    fs_arsize,
    output wire [1:0]    fs_arburst,
    output reg           fs_arvalid,
    input  wire          fs_arready,
    input  wire [127:0]  fs_rdata,
    input  wire [1:0]    fs_rresp,
    input  wire          fs_rlast,
    input  wire          fs_rvalid,
    output reg           fs_rready,

    output wire          vin_rd_en0,
    output wire          vin_rd_en1,
    input  wire [23:0]   vin_rd_data0,
    input  wire [23:0]   vin_rd_data1,
    input  wire          vin_empty0,
    input  wire          vin_empty1,

    input  wire [9:0]    sh_line_pixels0,
    input  wire [9:0]    sh_line_pixels1,
    input  wire [8:0]    sh_in_lines0,
    input  wire [8:0]    sh_in_lines1,
    input  wire [8:0]    sh_fs_base0,
    input  wire [8:0]    sh_fs_base1,
    input  wire [13:0]   sh_mo_base0,
    input  wire [13:0]   sh_mo_base1,
    input  wire          ch_active0,
    input  wire          ch_active1,

    output wire          in_field_start0,
    output wire          in_field_start1,
    output wire          in_field_end0,
    output wire          in_field_end1,
    output wire          in_field_good0,
    output wire          in_field_good1,
    output wire          in_field_f0,
    output wire          in_field_f1,
    input  wire [2:0]    in_wr_slot0,
    input  wire [2:0]    in_wr_slot1,

    input  wire          fj_valid0,
    input  wire          fj_valid1,
    input  wire          fj_valid2,
    input  wire          fj_valid3,
    input  wire          fj_valid4,
    input  wire          fj_valid5,
    input  wire          fj_valid6,
    input  wire          fj_valid7,
    output wire          fj_ready0,
    output wire          fj_ready1,
    output wire          fj_ready2,
    output wire          fj_ready3,
    output wire          fj_ready4,
    output wire          fj_ready5,
    output wire          fj_ready6,
    output wire          fj_ready7,
    input  wire [2:0]    fj_slot0,
    input  wire [2:0]    fj_slot1,
    input  wire [2:0]    fj_slot2,
    input  wire [2:0]    fj_slot3,
    input  wire [2:0]    fj_slot4,
    input  wire [2:0]    fj_slot5,
    input  wire [2:0]    fj_slot6,
    input  wire [2:0]    fj_slot7,
    input  wire [1:0]    fj_n0,
    input  wire [1:0]    fj_n1,
    input  wire [1:0]    fj_n2,
    input  wire [1:0]    fj_n3,
    input  wire [1:0]    fj_n4,
    input  wire [1:0]    fj_n5,
    input  wire [1:0]    fj_n6,
    input  wire [1:0]    fj_n7,
    input  wire [8:0]    fj_line00,
    input  wire [8:0]    fj_line01,
    input  wire [8:0]    fj_line02,
    input  wire [8:0]    fj_line03,
    input  wire [8:0]    fj_line04,
    input  wire [8:0]    fj_line05,
    input  wire [8:0]    fj_line06,
    input  wire [8:0]    fj_line07,
    input  wire [8:0]    fj_line10,
    input  wire [8:0]    fj_line11,
    input  wire [8:0]    fj_line12,
    input  wire [8:0]    fj_line13,
    input  wire [8:0]    fj_line14,
    input  wire [8:0]    fj_line15,
    input  wire [8:0]    fj_line16,
    input  wire [8:0]    fj_line17,
    input  wire [8:0]    fj_line20,
    input  wire [8:0]    fj_line21,
    input  wire [8:0]    fj_line22,
    input  wire [8:0]    fj_line23,
    input  wire [8:0]    fj_line24,
    input  wire [8:0]    fj_line25,
    input  wire [8:0]    fj_line26,
    input  wire [8:0]    fj_line27,
    input  wire [3:0]    fj_chunks0,
    input  wire [3:0]    fj_chunks1,
    input  wire [3:0]    fj_chunks2,
    input  wire [3:0]    fj_chunks3,
    input  wire [3:0]    fj_chunks4,
    input  wire [3:0]    fj_chunks5,
    input  wire [3:0]    fj_chunks6,
    input  wire [3:0]    fj_chunks7,

    input  wire          ring_room0,
    input  wire          ring_room1,
    input  wire          ring_room2,
    input  wire          ring_room3,
    input  wire          ring_room4,
    input  wire          ring_room5,
    input  wire          ring_room6,
    input  wire          ring_room7,
    output wire          ring_reserve0,
    output wire          ring_reserve1,
    output wire          ring_reserve2,
    output wire          ring_reserve3,
    output wire          ring_reserve4,
    output wire          ring_reserve5,
    output wire          ring_reserve6,
    output wire          ring_reserve7,

    output reg           st_valid,
    input  wire          st_ready,
    output reg  [2:0]    st_macro,
    output reg           st_motion,
    output reg  [5:0]    st_index,
    output reg  [63:0]   st_data,

    input  wire          mo_rd_req0,
    input  wire          mo_rd_req1,
    input  wire [8:0]    mo_rd_line0,
    input  wire [8:0]    mo_rd_line1,
    output wire          mo_rd_done0,
    output wire          mo_rd_done1,
    input  wire          mo_wr_field_start0,
    input  wire          mo_wr_field_start1,
    input  wire [8:0]    mo_wr_start_line0,
    input  wire [8:0]    mo_wr_start_line1,
    input  wire          skip_flush0,
    input  wire          skip_flush1,
    output reg           rd_flowing,
    output reg           rd_stall_end,
    input  wire          mv_valid0,
    input  wire          mv_valid1,
    input  wire [3:0]    mv_value0,
    input  wire [3:0]    mv_value1,
    input  wire          mv_last0,
    input  wire          mv_last1,

    output wire          ev_line_err0,
    output wire          ev_line_err1,
    output reg           ev_fs_rd_err,
    output reg           ev_fs_wr_err,
    output reg  [31:0]   ev_fs_err_addr
);

    localparam RB_DEPTH = 4;

    assign fs_awsize  = 3'd4;
    assign fs_awburst = 2'd1;
    assign fs_wstrb   = 16'hffff;
    assign fs_arsize  = 3'd4;
    assign fs_arburst = 2'd1;

    // per-channel port views
    wire        rd_empty    [0:1];
    wire [23:0] rd_data     [0:1];
    wire [9:0]  pixels      [0:1];
    wire [8:0]  in_lines    [0:1];
    wire [8:0]  fs_base     [0:1];
    wire [13:0] mo_base     [0:1];
    wire        active      [0:1];
    wire [2:0]  wr_slot     [0:1];
    wire        mo_req      [0:1];
    wire [8:0]  mo_line     [0:1];
    wire        mo_restart  [0:1];
    wire [8:0]  mo_start_line [0:1];
    wire        skip_flush  [0:1];
    wire        mv_valid    [0:1];
    wire [3:0]  mv_value    [0:1];
    wire        mv_last     [0:1];

    assign rd_empty[0]   = vin_empty0;
    assign rd_empty[1]   = vin_empty1;
    assign rd_data[0]    = vin_rd_data0;
    assign rd_data[1]    = vin_rd_data1;
    assign pixels[0]     = sh_line_pixels0;
    assign pixels[1]     = sh_line_pixels1;
    assign in_lines[0]   = sh_in_lines0;
    assign in_lines[1]   = sh_in_lines1;
    assign fs_base[0]    = sh_fs_base0;
    assign fs_base[1]    = sh_fs_base1;
    assign mo_base[0]    = sh_mo_base0;
    assign mo_base[1]    = sh_mo_base1;
    assign active[0]     = ch_active0;
    assign active[1]     = ch_active1;
    assign wr_slot[0]    = in_wr_slot0;
    assign wr_slot[1]    = in_wr_slot1;
    assign mo_req[0]     = mo_rd_req0;
    assign mo_req[1]     = mo_rd_req1;
    assign mo_line[0]    = mo_rd_line0;
    assign mo_line[1]    = mo_rd_line1;
    assign mo_restart[0] = mo_wr_field_start0;
    assign mo_restart[1] = mo_wr_field_start1;
    assign mo_start_line[0] = mo_wr_start_line0;
    assign mo_start_line[1] = mo_wr_start_line1;
    assign skip_flush[0] = skip_flush0;
    assign skip_flush[1] = skip_flush1;
    assign mv_valid[0]   = mv_valid0;
    assign mv_valid[1]   = mv_valid1;
    assign mv_value[0]   = mv_value0;
    assign mv_value[1]   = mv_value1;
    assign mv_last[0]    = mv_last0;
    assign mv_last[1]    = mv_last1;

    wire [7:0] job_valid = {fj_valid7, fj_valid6, fj_valid5, fj_valid4, fj_valid3, fj_valid2, fj_valid1, fj_valid0};
    wire [7:0] ring_room = {ring_room7, ring_room6, ring_room5, ring_room4, ring_room3, ring_room2, ring_room1, ring_room0};
    wire [2:0] job_slot  [0:7];
    wire [1:0] job_n     [0:7];
    wire [8:0] job_line0 [0:7];
    wire [8:0] job_line1 [0:7];
    wire [8:0] job_line2 [0:7];
    wire [3:0] job_chunks [0:7];

    assign job_slot[0]   = fj_slot0;
    assign job_slot[1]   = fj_slot1;
    assign job_slot[2]   = fj_slot2;
    assign job_slot[3]   = fj_slot3;
    assign job_slot[4]   = fj_slot4;
    assign job_slot[5]   = fj_slot5;
    assign job_slot[6]   = fj_slot6;
    assign job_slot[7]   = fj_slot7;
    assign job_n[0]      = fj_n0;
    assign job_n[1]      = fj_n1;
    assign job_n[2]      = fj_n2;
    assign job_n[3]      = fj_n3;
    assign job_n[4]      = fj_n4;
    assign job_n[5]      = fj_n5;
    assign job_n[6]      = fj_n6;
    assign job_n[7]      = fj_n7;
    assign job_line0[0]  = fj_line00;
    assign job_line0[1]  = fj_line01;
    assign job_line0[2]  = fj_line02;
    assign job_line0[3]  = fj_line03;
    assign job_line0[4]  = fj_line04;
    assign job_line0[5]  = fj_line05;
    assign job_line0[6]  = fj_line06;
    assign job_line0[7]  = fj_line07;
    assign job_line1[0]  = fj_line10;
    assign job_line1[1]  = fj_line11;
    assign job_line1[2]  = fj_line12;
    assign job_line1[3]  = fj_line13;
    assign job_line1[4]  = fj_line14;
    assign job_line1[5]  = fj_line15;
    assign job_line1[6]  = fj_line16;
    assign job_line1[7]  = fj_line17;
    assign job_line2[0]  = fj_line20;
    assign job_line2[1]  = fj_line21;
    assign job_line2[2]  = fj_line22;
    assign job_line2[3]  = fj_line23;
    assign job_line2[4]  = fj_line24;
    assign job_line2[5]  = fj_line25;
    assign job_line2[6]  = fj_line26;
    assign job_line2[7]  = fj_line27;
    assign job_chunks[0] = fj_chunks0;
    assign job_chunks[1] = fj_chunks1;
    assign job_chunks[2] = fj_chunks2;
    assign job_chunks[3] = fj_chunks3;
    assign job_chunks[4] = fj_chunks4;
    assign job_chunks[5] = fj_chunks5;
    assign job_chunks[6] = fj_chunks6;
    assign job_chunks[7] = fj_chunks7;

    // port input registers
    reg          r_valid_q;
    reg [127:0]  r_data_q;
    reg          r_err_q;
    reg          r_last_q;
    reg          b_valid_q;
    reg          b_err_q;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            r_valid_q <= 1'b0;
            r_data_q  <= 128'd0;
            r_err_q   <= 1'b0;
            r_last_q  <= 1'b0;
            b_valid_q <= 1'b0;
            b_err_q   <= 1'b0;
        end else begin
            r_valid_q <= fs_rvalid & fs_rready;
            r_data_q  <= fs_rdata;
            r_err_q   <= fs_rresp[1];
            r_last_q  <= fs_rlast;
            b_valid_q <= fs_bvalid & fs_bready;
            b_err_q   <= fs_bresp[1];
        end
    end

    // write engine state shared with the input paths
    reg         w_busy;
    reg [1:0]   w_src;
    reg [1:0]   w_beat;
    reg [1:0]   w_ptr;
    wire [1:0]  w_last_beat = w_src[1] ? 2'd0 : 2'd3;
    wire        w_load = w_busy & (~fs_wvalid | fs_wready);
    wire        w_final = w_load & (w_beat == w_last_beat);
    wire        aw_issue;
    reg         aw_any;
    reg [1:0]   aw_pick;

    // write tag fifo, one entry per burst awaiting its response
    wire [33:0] wtag [0:3];
    reg         wtag_load;
    reg [1:0]   wtag_wr;
    reg [1:0]   wtag_rd;
    reg [2:0]   wtag_count;
    wire [1:0]  b_src = wtag[wtag_rd][33:32];
    wire [3:0]  wtag_live;

    wire [119:0] in_beat      [0:1];
    wire [31:0]  in_addr      [0:1];
    wire         in_request   [0:1];
    wire [127:0] mo_beat      [0:1];
    wire         mo_half      [0:1];
    wire [31:0]  mo_addr      [0:1];
    wire         mo_request   [0:1];
    wire [19:0]  mo_queued    [0:1];
    wire         in_start_w   [0:1];
    wire         in_end_w     [0:1];
    wire         in_good_w    [0:1];
    wire         in_f_w       [0:1];
    wire         rd_en_w      [0:1];
    wire         line_err_w   [0:1];

    genvar c;
    genvar b;
    genvar p;
    genvar e;
    generate
        for (c = 0; c < 2; c = c + 1) begin : chan

            // input line writes
            wire [959:0] wbuf;
            wire [27:0]  burst_place;
            reg [1:0]    full;
            reg          fill_burst;
            reg [1:0]    fill_beat;
            reg [2:0]    fill_pair;
            reg [4:0]    chunk;
            reg          send_burst;
            reg [2:0]    b_count;
            reg          store_q;
            reg [19:0]   pair_q;
            reg [2:0]    store_beat_q;
            reg [2:0]    store_pair_q;

            reg         open;
            reg         closing;
            reg [2:0]   slot;
            reg         field_f;
            reg         bad;
            reg [9:0]   lines;
            reg [9:0]   count;
            reg         cut;
            reg         start_q;
            reg         end_q;
            reg         good_q;
            reg         line_err_q;

            wire        head_valid = ~rd_empty[c];
            wire        head_eof   = rd_data[c][23];
            wire        head_sof   = rd_data[c][22];
            wire        head_sol   = rd_data[c][21];
            wire        head_lone  = rd_data[c][1];
            wire        drained    = (full == 2'b00) & (b_count == 3'd0);
            wire        line_short = (lines != 10'd0) & (count != pixels[c]) & ~cut;
            wire        count_bad  = (lines != {1'b0, in_lines[c]});

            wire        do_close   = open & drained & (~active[c] | (head_valid & (head_sof | head_eof)));
            wire        do_start   = active[c] & ~open & head_valid & head_sof & ~head_eof;
            wire        do_pair    = active[c] & open & ~closing & head_valid & ~head_eof & ~head_sof;
            wire        do_discard = head_valid & ~open & ~do_start;

            // pair of the entry taken this cycle
            wire        new_line   = do_start | (do_pair & head_sol);
            wire [9:0]  pair_lines = do_start ? 10'd1 : (new_line ? lines + 10'd1 : lines);
            wire [1:0]  pair_beat  = new_line ? 2'd0 : fill_beat;
            wire [2:0]  pair_pos   = new_line ? 3'd0 : fill_pair;

            // the limit compares are made for every outcome from flops alone and the fifo head only
            // picks one, which takes the adders and comparators off the path from the read pointer
            wire        start_fits = in_lines[c] != 9'd0;
            wire        next_fits  = (lines + 10'd1) <= {1'b0, in_lines[c]};
            wire        line_fits  = lines <= {1'b0, in_lines[c]};
            wire        first_room = pixels[c] != 10'd0;
            wire        count_room = count < pixels[c];
            wire [9:0]  count_step = (count != 10'h3ff) ? count + 10'd1 : count;
            wire        pair_fits  = do_start ? start_fits : (new_line ? next_fits : line_fits);
            wire        pair_room  = new_line ? first_room : count_room;
            wire        pair_keep  = (do_start | do_pair) & pair_fits & pair_room;
            wire        pair_long  = (do_start | do_pair) & pair_fits & ~pair_room & ~cut;
            wire        pair_full  = full[fill_burst];
            wire        pair_store = pair_keep & ~pair_full;

            // a pair whose burst still waits for W stays at the fifo head, so that the fifo and both
            // bursts together cover a W stall
            wire        take_pair  = do_pair & ~(pair_keep & pair_full);
            wire        pop        = take_pair | do_start | do_discard | (do_close & head_valid & head_eof & active[c]);
            wire        burst_done = pair_store & ~new_line & (fill_beat == 2'd3) & (fill_pair == 3'd5);
            wire        released   = w_final & (w_src == c[1:0]);

            // A stored pair reaches the write buffer a cycle later, so that the gate enables come
            // from flops. The last pair of a burst lands a cycle after the burst is marked full,
            // which is still well before its beat is loaded for sending.
            always @(posedge core_clk) begin
                pair_q       <= rd_data[c][19:0];
                store_beat_q <= {fill_burst, pair_beat};
                store_pair_q <= pair_pos;
            end

            for (b = 0; b < 8; b = b + 1) begin : beat
                for (p = 0; p < 6; p = p + 1) begin : pair
                    wire       gclk;
                    reg [19:0] data;

                    asc_clock_gate u_gate (
                        .clk     (core_clk),
                        .enable  (store_q && store_beat_q == b && store_pair_q == p),
                        .scan_en (scan_en),
                        .gclk    (gclk)
                    );

                    always @(posedge gclk)
                        data <= pair_q;

                    assign wbuf[120 * b + 20 * p +: 20] = data;

                    // burst address, taken with its first pair
                    if (p == 0 && b % 4 == 0) begin : first
                        reg [13:0] place;

                        always @(posedge gclk)
                            place <= {lines[8:0] - 9'd1, chunk};

                        assign burst_place[14 * (b / 4) +: 14] = place;
                    end
                end
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    full          <= 2'b00;
                    fill_burst    <= 1'b0;
                    fill_beat     <= 2'd0;
                    fill_pair     <= 3'd0;
                    chunk         <= 5'd0;
                    send_burst    <= 1'b0;
                    b_count       <= 3'd0;
                    store_q       <= 1'b0;
                    open          <= 1'b0;
                    closing       <= 1'b0;
                    slot          <= 3'd0;
                    field_f       <= 1'b0;
                    bad           <= 1'b0;
                    lines         <= 10'd0;
                    count         <= 10'd0;
                    cut           <= 1'b0;
                    start_q       <= 1'b0;
                    end_q         <= 1'b0;
                    good_q        <= 1'b0;
                    line_err_q    <= 1'b0;
                end else begin
                    start_q    <= do_start;
                    end_q      <= 1'b0;
                    store_q    <= pair_store;

                    // sampled with the start pulse, as field control allocates it
                    if (start_q)
                        slot <= wr_slot[c];
                    line_err_q <= 1'b0;

                    // field start
                    if (do_start) begin
                        open    <= 1'b1;
                        closing <= 1'b0;
                        field_f <= rd_data[c][20];
                        bad     <= 1'b0;
                    end

                    // end of field after every write is acknowledged
                    if (open && !closing && (!active[c] || (head_valid && (head_sof || head_eof)))) begin
                        closing <= 1'b1;
                        if (active[c] && head_eof && (line_short || count_bad || head_lone)) begin
                            bad        <= 1'b1;
                            line_err_q <= 1'b1;
                        end
                    end

                    if (do_close) begin
                        open    <= 1'b0;
                        closing <= 1'b0;
                        end_q   <= 1'b1;
                        good_q  <= active[c] & head_valid & head_eof & rd_data[c][0] & ~bad & ~line_short & ~count_bad & ~head_lone;
                    end

                    // lines and pairs
                    if (do_start || take_pair) begin
                        if (take_pair && head_sol && line_short) begin
                            bad        <= 1'b1;
                            line_err_q <= 1'b1;
                        end
                        if (new_line) begin
                            chunk <= 5'd0;
                            cut   <= 1'b0;
                        end
                        lines <= pair_lines;
                        count <= new_line ? 10'd1 : count_step;
                        fill_beat <= pair_beat;
                        fill_pair <= pair_pos;
                        if (pair_long) begin
                            cut        <= 1'b1;
                            bad        <= 1'b1;
                            line_err_q <= 1'b1;
                        end
                        if (pair_store) begin
                            if (pair_pos == 3'd5) begin
                                fill_pair <= 3'd0;
                                fill_beat <= pair_beat + 2'd1;
                            end else begin
                                fill_pair <= pair_pos + 3'd1;
                            end
                        end
                        if (burst_done) begin
                            full[fill_burst] <= 1'b1;
                            fill_burst       <= ~fill_burst;
                            chunk            <= chunk + 5'd1;
                        end
                    end

                    // bursts leave in order
                    if (released) begin
                        full[send_burst] <= 1'b0;
                        send_burst       <= ~send_burst;
                    end

                    if (b_valid_q && b_src == c[1:0] && b_err_q)
                        bad <= 1'b1;

                    case ({aw_issue && aw_pick == c[1:0], b_valid_q && b_src == c[1:0]})
                        2'b10:   b_count <= b_count + 3'd1;
                        2'b01:   b_count <= b_count - 3'd1;
                        default: b_count <= b_count;
                    endcase
                end
            end

            assign in_beat[c]    = wbuf[120 * {send_burst, w_beat} +: 120];
            assign in_addr[c]    = {fs_base[c], slot, burst_place[14 * send_burst +: 14], 6'd0};
            assign in_request[c] = full[send_burst];
            assign in_start_w[c] = start_q;
            assign in_end_w[c]   = end_q;
            assign in_good_w[c]  = good_q;
            assign in_f_w[c]     = field_f;
            assign rd_en_w[c]    = pop;
            assign line_err_w[c] = line_err_q;

            // motion write packing
            wire        pack_clk;
            reg [127:0] pack;
            reg [4:0]   pack_count;
            reg         close_q;
            reg         close_last_q;
            reg         close_half_q;
            wire [127:0] beat_data  [0:1];
            wire [13:0]  beat_place [0:1];
            wire         beat_half  [0:1];
            reg [1:0]   beat_valid;
            reg         beat_wr;
            reg         beat_rd;
            reg [8:0]   mo_wr_line;
            reg [4:0]   mo_wr_beat;

            wire        pack_close = mv_valid[c] & ((pack_count == 5'd31) | mv_last[c]);
            wire        mo_sent    = w_final & (w_src == {1'b1, c[0]});

            // A beat that closes while both entries wait is dropped, so that the queue pointers stay in step.
            // Only a W stall far beyond its limit fills the queue.
            wire        close_take = close_q & (~beat_valid[beat_wr] | (mo_sent & (beat_rd == beat_wr)));

            asc_clock_gate u_pack_gate (
                .clk     (core_clk),
                .enable  (mv_valid[c]),
                .scan_en (scan_en),
                .gclk    (pack_clk)
            );

            // Values shift in from the top, so a closing beat of sixteen values sits in the upper
            // half. The write port moves it down and zeroes the rest.
            always @(posedge pack_clk)
                pack <= {mv_value[c], pack[127:4]};

            // two-entry beat queue, loaded the cycle after a beat closes
            for (e = 0; e < 2; e = e + 1) begin : queue
                wire        gclk;
                reg [127:0] data;
                reg [13:0]  place;
                reg         half;

                asc_clock_gate u_gate (
                    .clk     (core_clk),
                    .enable  (close_take && beat_wr == e),
                    .scan_en (scan_en),
                    .gclk    (gclk)
                );

                always @(posedge gclk) begin
                    data  <= pack;
                    place <= {mo_wr_line, mo_wr_beat};
                    half  <= close_half_q;
                end

                assign beat_data[e]  = data;
                assign beat_place[e] = place;
                assign beat_half[e]  = half;
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    pack_count   <= 5'd0;
                    close_q      <= 1'b0;
                    close_last_q <= 1'b0;
                    close_half_q <= 1'b0;
                    beat_valid   <= 2'b00;
                    beat_wr      <= 1'b0;
                    beat_rd      <= 1'b0;
                    mo_wr_line   <= 9'd0;
                    mo_wr_beat   <= 5'd0;
                end else begin
                    close_q      <= pack_close & ~mo_restart[c];
                    close_last_q <= mv_last[c];
                    close_half_q <= ~pack_count[4];

                    if (mo_restart[c])
                        pack_count <= 5'd0;
                    else if (pack_close)
                        pack_count <= 5'd0;
                    else if (mv_valid[c])
                        pack_count <= pack_count + 5'd1;

                    if (mo_sent) begin
                        beat_valid[beat_rd] <= 1'b0;
                        beat_rd             <= ~beat_rd;
                    end

                    if (close_take) begin
                        beat_valid[beat_wr] <= 1'b1;
                        beat_wr             <= ~beat_wr;
                    end

                    if (mo_restart[c]) begin
                        mo_wr_line <= mo_start_line[c];
                        mo_wr_beat <= 5'd0;
                    end else if (close_q) begin
                        if (close_last_q) begin
                            mo_wr_line <= mo_wr_line + 9'd1;
                            mo_wr_beat <= 5'd0;
                        end else begin
                            mo_wr_beat <= mo_wr_beat + 5'd1;
                        end
                    end
                end
            end

            assign mo_beat[c]    = beat_data[beat_rd];
            assign mo_half[c]    = beat_half[beat_rd];
            assign mo_addr[c]    = {mo_base[c], beat_place[beat_rd], 4'd0};
            assign mo_request[c] = beat_valid[beat_rd];
            assign mo_queued[c]  = {beat_valid[1], beat_place[1][13:5], beat_valid[0], beat_place[0][13:5]};
        end
    endgenerate

    // write arbitration, one burst at a time
    wire [3:0] w_request = {mo_request[1], mo_request[0], in_request[1], in_request[0]};
    wire       aw_free   = ~fs_awvalid | fs_awready;
    reg  [1:0] w_probe;
    integer    k;

    // the pick ignores the ready input and the other issue conditions, which gate the issue alone, since
    // every use of the pick is qualified by the issue
    always @* begin
        aw_any  = 1'b0;
        aw_pick = w_ptr;
        for (k = 4; k >= 1; k = k - 1) begin
            w_probe = w_ptr + k[1:0];
            if (w_request[w_probe]) begin
                aw_any  = 1'b1;
                aw_pick = w_probe;
            end
        end
    end

    assign aw_issue = aw_any & ~w_busy & aw_free & ~wtag_count[2];

    wire [31:0]  aw_addr   = aw_pick[1] ? mo_addr[aw_pick[0]] : in_addr[aw_pick[0]];
    wire [127:0] w_motion  = mo_beat[w_src[0]];
    wire         w_half    = mo_half[w_src[0]];
    wire [127:0] w_next    = w_src[1] ? {w_half ? 64'd0 : w_motion[127:64], w_half ? w_motion[127:64] : w_motion[63:0]} :
                                        {8'd0, in_beat[w_src[0]]};
    wire         aw_clk;
    wire         w_clk;

    // address and data registers
    asc_clock_gate u_aw_gate (
        .clk     (core_clk),
        .enable  (aw_issue),
        .scan_en (scan_en),
        .gclk    (aw_clk)
    );

    asc_clock_gate u_w_gate (
        .clk     (core_clk),
        .enable  (w_load),
        .scan_en (scan_en),
        .gclk    (w_clk)
    );

    always @(posedge aw_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fs_awaddr <= 32'd0;
            fs_awlen  <= 8'd0;
        end else begin
            fs_awaddr <= aw_addr;
            fs_awlen  <= aw_pick[1] ? 8'd0 : 8'd3;
        end
    end

    always @(posedge w_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fs_wdata <= 128'd0;
            fs_wlast <= 1'b0;
        end else begin
            fs_wdata <= w_next;
            fs_wlast <= (w_beat == w_last_beat);
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fs_awvalid  <= 1'b0;
            fs_wvalid   <= 1'b0;
            w_busy      <= 1'b0;
            w_src       <= 2'd0;
            w_beat      <= 2'd0;
            w_ptr       <= 2'd3;
        end else begin
            if (aw_issue) begin
                fs_awvalid  <= 1'b1;
                w_busy      <= 1'b1;
                w_src       <= aw_pick;
                w_beat      <= 2'd0;
                w_ptr       <= aw_pick;
            end else if (fs_awready) begin
                fs_awvalid <= 1'b0;
            end

            if (w_load) begin
                fs_wvalid <= 1'b1;
                w_beat    <= w_beat + 2'd1;
                if (w_beat == w_last_beat)
                    w_busy <= 1'b0;
            end else if (fs_wready) begin
                fs_wvalid <= 1'b0;
            end
        end
    end

    // write tags, loaded from the address register a cycle after issue
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : write_tag
            wire        gclk;
            reg  [33:0] entry;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (wtag_load && wtag_wr == t),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            wire [1:0]  age = t - wtag_rd;

            always @(posedge gclk)
                entry <= {w_src, fs_awaddr};

            assign wtag[t]      = entry;
            assign wtag_live[t] = {1'b0, age} < wtag_count;
        end
    endgenerate

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            wtag_load  <= 1'b0;
            wtag_wr    <= 2'd0;
            wtag_rd    <= 2'd0;
            wtag_count <= 3'd0;
        end else begin
            wtag_load <= aw_issue;
            if (wtag_load)
                wtag_wr <= wtag_wr + 2'd1;
            if (b_valid_q)
                wtag_rd <= wtag_rd + 2'd1;
            case ({aw_issue, b_valid_q})
                2'b10:   wtag_count <= wtag_count + 3'd1;
                2'b01:   wtag_count <= wtag_count - 3'd1;
                default: wtag_count <= wtag_count;
            endcase
        end
    end

    // read side: tag fifo, freed when the burst's last beat leaves the return buffer
    wire [35:0]  rtag [0:3];
    reg          rtag_load;
    reg  [1:0]   rtag_wr;
    reg  [1:0]   rtag_rd;
    reg  [1:0]   rtag_head;
    reg  [2:0]   rtag_count;
    wire         ar_issue;
    reg          ar_any;
    reg  [3:0]   ar_pick;
    reg  [3:0]   ar_ptr;
    reg          ar_motion_q;
    reg  [2:0]   ar_macro_q;
    wire         ar_free     = (~fs_arvalid | fs_arready) & ~rtag_count[2];

    wire [7:0]   fill_request;
    wire [31:0]  fill_addr  [0:7];
    wire [7:0]   fj_ready_w;
    wire [7:0]   reserve_w;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : fill
            wire      job_clk;
            reg       busy;
            reg [2:0] slot;
            reg [1:0] n;
            reg [8:0] line0;
            reg [8:0] line1;
            reg [8:0] line2;
            reg [3:0] chunks;
            reg [3:0] chunk;
            reg [1:0] line_index;
            reg [1:0] settle;
            reg       reserve_q;

            wire grant = ar_issue & (ar_pick == m);
            wire take  = ~busy & job_valid[m];
            wire drop  = skip_flush[m / 4];
            wire [8:0] line = (line_index == 2'd0) ? line0 : ((line_index == 2'd1) ? line1 : line2);

            // job registers
            asc_clock_gate u_job_gate (
                .clk     (core_clk),
                .enable  (take),
                .scan_en (scan_en),
                .gclk    (job_clk)
            );

            always @(posedge job_clk) begin
                slot   <= job_slot[m];
                n      <= job_n[m];
                line0  <= job_line0[m];
                line1  <= job_line1[m];
                line2  <= job_line2[m];
                chunks <= job_chunks[m];
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    busy       <= 1'b0;
                    chunk      <= 4'd0;
                    line_index <= 2'd0;
                    settle     <= 2'd0;
                    reserve_q  <= 1'b0;
                end else begin
                    reserve_q <= grant;

                    if (settle != 2'd0)
                        settle <= settle - 2'd1;

                    if (take) begin
                        busy       <= 1'b1;
                        chunk      <= 4'd0;
                        line_index <= 2'd0;
                    end

                    // bursts not yet issued for late lines are never read
                    if (drop)
                        busy <= 1'b0;

                    // ring_room follows a reservation a few cycles late
                    if (grant) begin
                        settle <= 2'd3;
                        if (line_index == n - 2'd1) begin
                            line_index <= 2'd0;
                            chunk      <= chunk + 4'd1;
                            if (chunk == chunks - 4'd1)
                                busy <= 1'b0;
                        end else begin
                            line_index <= line_index + 2'd1;
                        end
                    end
                end
            end

            assign fill_request[m] = busy & ring_room[m] & (settle == 2'd0) & ~drop;
            assign fill_addr[m]    = {fs_base[m / 4], slot, line, chunk, 7'd0};
            assign fj_ready_w[m]   = ~busy;
            assign reserve_w[m]    = reserve_q;
        end
    endgenerate

    // motion read requests
    reg        mo_pending [0:1];
    reg        mo_hold    [0:1];
    wire [8:0] mo_rd_line [0:1];
    wire [4:0] mo_beats   [0:1];

    generate
        for (c = 0; c < 2; c = c + 1) begin : motion_read
            wire       gclk;
            reg  [8:0] line;
            wire [9:0] beats_wide = pixels[c] + 10'd31;

            assign mo_beats[c] = beats_wide[9:5];

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (mo_req[c]),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk)
                line <= mo_line[c];

            assign mo_rd_line[c] = line;

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    mo_pending[c] <= 1'b0;
                else if (mo_req[c])
                    mo_pending[c] <= 1'b1;
                else if (ar_issue && ar_pick == 4'd8 + c)
                    mo_pending[c] <= 1'b0;
            end

            // A read of a line waits while a motion write of the channel to that line is queued or has no
            // response yet, because AXI does not order the two. The compare takes the line that the request
            // loads, so the hold is registered in time for the first cycle of the read.
            reg        clash;
            integer    u;
            wire [8:0] next_line = mo_req[c] ? mo_line[c] : line;

            always @* begin
                clash = (mo_queued[c][19] & (mo_queued[c][18:10] == next_line)) |
                        (mo_queued[c][9] & (mo_queued[c][8:0] == next_line));
                for (u = 0; u < 4; u = u + 1)
                    if (wtag_live[u] && wtag[u][33:32] == {1'b1, c[0]} && wtag[u][17:9] == next_line)
                        clash = 1'b1;
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    mo_hold[c] <= 1'b0;
                else
                    mo_hold[c] <= clash;
            end
        end
    endgenerate

    // read arbitration over eight fill engines and two motion reads
    wire [9:0] ar_request = {mo_pending[1] & ~mo_hold[1], mo_pending[0] & ~mo_hold[0], fill_request};
    reg  [4:0] ar_probe;
    integer    q;

    // the probe sum is one bit wider than the pointer, because ar_ptr + q reaches 19
    always @* begin
        ar_any  = 1'b0;
        ar_pick = ar_ptr;
        for (q = 10; q >= 1; q = q - 1) begin
            ar_probe = {1'b0, ar_ptr} + q[4:0];
            if (ar_probe >= 5'd10)
                ar_probe = ar_probe - 5'd10;
            if (ar_request[ar_probe]) begin
                ar_any  = 1'b1;
                ar_pick = ar_probe[3:0];
            end
        end
    end

    assign ar_issue = ar_any & ar_free;

    wire        ar_motion  = ar_pick[3];
    wire [31:0] ar_addr    = ar_motion ? {mo_base[ar_pick[0]], mo_rd_line[ar_pick[0]], 9'd0} : fill_addr[ar_pick[2:0]];
    wire [4:0]  ar_beats   = ar_motion ? mo_beats[ar_pick[0]] : 5'd8;
    wire [2:0]  ar_macro   = ar_motion ? {ar_pick[0], 2'b00} : ar_pick[2:0];
    wire        ar_clk;

    // read address register, with the burst's target for its tag
    asc_clock_gate u_ar_gate (
        .clk     (core_clk),
        .enable  (ar_issue),
        .scan_en (scan_en),
        .gclk    (ar_clk)
    );

    always @(posedge ar_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fs_araddr   <= 32'd0;
            fs_arlen    <= 8'd0;
            ar_motion_q <= 1'b0;
            ar_macro_q  <= 3'd0;
        end else begin
            fs_araddr   <= ar_addr;
            fs_arlen    <= {3'd0, ar_beats - 5'd1};
            ar_motion_q <= ar_motion;
            ar_macro_q  <= ar_macro;
        end
    end

    generate
        for (t = 0; t < 4; t = t + 1) begin : read_tag
            wire        gclk;
            reg  [35:0] entry;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (rtag_load && rtag_wr == t),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk)
                entry <= {ar_motion_q, ar_macro_q, fs_araddr};

            assign rtag[t] = entry;
        end
    endgenerate

    // return buffer
    wire [128:0] rb_entry [0:RB_DEPTH-1];
    reg  [1:0]   rb_wr;
    reg  [1:0]   rb_rd;
    reg  [2:0]   rb_count;
    reg          rb_half;
    reg  [4:0]   st_beat;
    reg          st_motion_last;
    reg  [1:0]   mo_done_q;

    generate
        for (e = 0; e < RB_DEPTH; e = e + 1) begin : return_entry
            wire        gclk;
            reg [128:0] entry;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (r_valid_q && rb_wr == e),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk)
                entry <= {r_last_q, r_data_q};

            assign rb_entry[e] = entry;
        end
    endgenerate

    wire [127:0] head_data   = rb_entry[rb_rd][127:0];
    wire         head_last   = rb_entry[rb_rd][128];
    wire [2:0]   head_macro  = rtag[rtag_head][34:32];
    wire         head_motion = rtag[rtag_head][35];
    wire [9:0]   head_pixels = pixels[head_macro[2]];
    wire         head_second = ~head_motion | ({st_beat, 1'b1, 4'd0} < head_pixels);
    wire         head_final  = rb_half | ~head_second;
    wire         st_load     = (~st_valid | st_ready) & (rb_count != 3'd0);
    wire         rb_pop      = st_load & head_final;
    wire [2:0]   rb_next     = rb_count + {2'b00, r_valid_q} - {2'b00, rb_pop};

    // fs_rready is a flop, so it counts the beat that may be accepted in this cycle as well
    wire [2:0]   rb_claimed  = rb_next + {2'b00, fs_rvalid & fs_rready};

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fs_arvalid <= 1'b0;
            fs_rready  <= 1'b0;
            rd_flowing <= 1'b1;
            ar_ptr     <= 4'd9;
            rtag_load  <= 1'b0;
            rtag_wr    <= 2'd0;
            rtag_rd    <= 2'd0;
            rtag_head  <= 2'd0;
            rtag_count <= 3'd0;
            rb_wr      <= 2'd0;
            rb_count   <= 3'd0;
        end else begin
            if (ar_issue) begin
                fs_arvalid <= 1'b1;
                ar_ptr     <= ar_pick;
            end else if (fs_arready) begin
                fs_arvalid <= 1'b0;
            end

            rtag_load <= ar_issue;
            if (rtag_load)
                rtag_wr <= rtag_wr + 2'd1;

            if (r_valid_q && r_last_q)
                rtag_rd <= rtag_rd + 2'd1;

            if (rb_pop && head_last)
                rtag_head <= rtag_head + 2'd1;

            case ({ar_issue, rb_pop & head_last})
                2'b10:   rtag_count <= rtag_count + 3'd1;
                2'b01:   rtag_count <= rtag_count - 3'd1;
                default: rtag_count <= rtag_count;
            endcase

            if (r_valid_q)
                rb_wr <= rb_wr + 2'd1;

            rb_count  <= rb_next;
            fs_rready <= (rb_claimed < RB_DEPTH);
            rd_flowing <= (rtag_count == 3'd0) | r_valid_q;
            assert (!(r_valid_q && rb_count == RB_DEPTH));
        end
    end

    // read stalls, counted while a burst waits for data and the port could take a beat, so that the port's own
    // back-pressure never counts; a stall is longer than any read latency
    localparam [8:0] STALL_MIN = 9'd256;

    reg  [2:0]   r_awaited;
    reg          r_ready_q;
    reg  [8:0]   r_starved;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            r_awaited    <= 3'd0;
            r_ready_q    <= 1'b0;
            r_starved    <= 9'd0;
            rd_stall_end <= 1'b0;
        end else begin
            case ({fs_arvalid & fs_arready, r_valid_q & r_last_q})
                2'b10:   r_awaited <= r_awaited + 3'd1;
                2'b01:   r_awaited <= r_awaited - 3'd1;
                default: r_awaited <= r_awaited;
            endcase

            r_ready_q <= fs_rready;
            if (r_valid_q || r_awaited == 3'd0)
                r_starved <= 9'd0;
            else if (r_ready_q && r_starved != STALL_MIN)
                r_starved <= r_starved + 9'd1;

            rd_stall_end <= r_valid_q & (r_starved == STALL_MIN);
        end
    end

    // two ring or motion words a beat
    wire st_clk;

    asc_clock_gate u_st_gate (
        .clk     (core_clk),
        .enable  (st_load),
        .scan_en (scan_en),
        .gclk    (st_clk)
    );

    always @(posedge st_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            st_macro       <= 3'd0;
            st_motion      <= 1'b0;
            st_index       <= 6'd0;
            st_data        <= 64'd0;
            st_motion_last <= 1'b0;
        end else begin
            st_macro       <= head_macro;
            st_motion      <= head_motion;
            st_index       <= {st_beat, rb_half};
            st_motion_last <= head_motion & head_last & head_final;
            if (head_motion)
                st_data <= rb_half ? head_data[127:64] : head_data[63:0];
            else
                st_data <= {4'd0, rb_half ? head_data[119:60] : head_data[59:0]};
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            st_valid  <= 1'b0;
            st_beat   <= 5'd0;
            rb_rd     <= 2'd0;
            rb_half   <= 1'b0;
            mo_done_q <= 2'b00;
        end else begin
            mo_done_q[0] <= st_valid & st_ready & st_motion_last & ~st_macro[2];
            mo_done_q[1] <= st_valid & st_ready & st_motion_last & st_macro[2];

            if (st_load) begin
                st_valid <= 1'b1;
                rb_half  <= ~head_final;
            end else if (st_ready) begin
                st_valid <= 1'b0;
            end

            if (rb_pop) begin
                rb_rd   <= rb_rd + 2'd1;
                st_beat <= head_last ? 5'd0 : st_beat + 5'd1;
            end
        end
    end

    // port readiness and error capture
    wire error_load = (b_valid_q & b_err_q) | (r_valid_q & r_err_q);
    wire error_clk;

    asc_clock_gate u_error_gate (
        .clk     (core_clk),
        .enable  (error_load),
        .scan_en (scan_en),
        .gclk    (error_clk)
    );

    always @(posedge error_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            ev_fs_err_addr <= 32'd0;
        else if (b_valid_q && b_err_q)
            ev_fs_err_addr <= wtag[wtag_rd][31:0];
        else
            ev_fs_err_addr <= rtag[rtag_rd][31:0];
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fs_bready    <= 1'b0;
            ev_fs_rd_err <= 1'b0;
            ev_fs_wr_err <= 1'b0;
        end else begin
            fs_bready    <= 1'b1;
            ev_fs_rd_err <= r_valid_q & r_err_q;
            ev_fs_wr_err <= b_valid_q & b_err_q;
        end
    end

    assign vin_rd_en0      = rd_en_w[0];
    assign vin_rd_en1      = rd_en_w[1];
    assign in_field_start0 = in_start_w[0];
    assign in_field_start1 = in_start_w[1];
    assign in_field_end0   = in_end_w[0];
    assign in_field_end1   = in_end_w[1];
    assign in_field_good0  = in_good_w[0];
    assign in_field_good1  = in_good_w[1];
    assign in_field_f0     = in_f_w[0];
    assign in_field_f1     = in_f_w[1];
    assign ev_line_err0    = line_err_w[0];
    assign ev_line_err1    = line_err_w[1];
    assign mo_rd_done0     = mo_done_q[0];
    assign mo_rd_done1     = mo_done_q[1];

    assign fj_ready0 = fj_ready_w[0];
    assign fj_ready1 = fj_ready_w[1];
    assign fj_ready2 = fj_ready_w[2];
    assign fj_ready3 = fj_ready_w[3];
    assign fj_ready4 = fj_ready_w[4];
    assign fj_ready5 = fj_ready_w[5];
    assign fj_ready6 = fj_ready_w[6];
    assign fj_ready7 = fj_ready_w[7];

    assign ring_reserve0 = reserve_w[0];
    assign ring_reserve1 = reserve_w[1];
    assign ring_reserve2 = reserve_w[2];
    assign ring_reserve3 = reserve_w[3];
    assign ring_reserve4 = reserve_w[4];
    assign ring_reserve5 = reserve_w[5];
    assign ring_reserve6 = reserve_w[6];
    assign ring_reserve7 = reserve_w[7];

endmodule
