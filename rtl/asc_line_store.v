module asc_line_store (
    input          core_clk,
    input          core_rst_n,
    input          core_srst_n,
    input          scan_en,

    input          pass_start0,
    input          pass_prime0,
    input          pass_black0,
    input          pass_sof0,
    input          pass_mprev_en0,
    input  [9:0]   pass_pixels0,
    input  [7:0]   pass_n0,
    input          pass_abort0,
    output         pass_done0,
    output         pass_cut0,
    input          pass_start1,
    input          pass_prime1,
    input          pass_black1,
    input          pass_sof1,
    input          pass_mprev_en1,
    input  [9:0]   pass_pixels1,
    input  [7:0]   pass_n1,
    input          pass_abort1,
    output         pass_done1,
    output         pass_cut1,

    output         ring_room0,
    output         ring_room1,
    output         ring_room2,
    output         ring_room3,
    output         ring_room4,
    output         ring_room5,
    output         ring_room6,
    output         ring_room7,
    input          ring_reserve0,
    input          ring_reserve1,
    input          ring_reserve2,
    input          ring_reserve3,
    input          ring_reserve4,
    input          ring_reserve5,
    input          ring_reserve6,
    input          ring_reserve7,

    input          st_valid,
    output reg     st_ready,
    input  [2:0]   st_macro,
    input          st_motion,
    input  [5:0]   st_index,
    input  [63:0]  st_data,

    output         col_valid0,
    output [239:0] col_data0,
    output [3:0]   col_mprev0,
    output         col_first0,
    output         col_last0,
    output         col_sof0,
    output         col_black0,
    output         col_valid1,
    output [239:0] col_data1,
    output [3:0]   col_mprev1,
    output         col_first1,
    output         col_last1,
    output         col_sof1,
    output         col_black1,

    input          credit_ok0,
    input          credit_ok1,
    output         issue0,
    output         issue1,

    input          skip_flush0,
    input          skip_flush1,
    output         ring_clear0,
    output         ring_clear1
);

    localparam DEPTH = 4;

    wire [1:0]  pass_start    = {pass_start1, pass_start0};
    wire [1:0]  pass_prime    = {pass_prime1, pass_prime0};
    wire [1:0]  pass_black    = {pass_black1, pass_black0};
    wire [1:0]  pass_sof      = {pass_sof1, pass_sof0};
    wire [1:0]  pass_mprev_en = {pass_mprev_en1, pass_mprev_en0};
    wire [19:0] pass_pixels   = {pass_pixels1, pass_pixels0};
    wire [15:0] pass_n        = {pass_n1, pass_n0};
    wire [1:0]  pass_abort    = {pass_abort1, pass_abort0};
    wire [1:0]  credit_ok     = {credit_ok1, credit_ok0};
    wire [1:0]  skip_flush    = {skip_flush1, skip_flush0};
    wire [7:0]  ring_reserve  = {ring_reserve7, ring_reserve6, ring_reserve5, ring_reserve4,
                                 ring_reserve3, ring_reserve2, ring_reserve1, ring_reserve0};

    wire [7:0]   ring_room;
    wire [7:0]   ring_clear;
    wire [7:0]   fill_ready;
    wire [7:0]   motion_ready;
    wire [7:0]   write_take;
    wire [479:0] port_data;
    wire [15:0]  port_mprev;

    reg  [1:0]  pass_done;
    reg  [1:0]  pass_cut;
    reg  [1:0]  issue;
    reg  [1:0]  col_valid;
    reg  [1:0]  col_first;
    reg  [1:0]  col_last;
    reg  [1:0]  col_sof;
    reg  [1:0]  col_black;

    reg  [1:0]  start;
    wire [15:0] start_n;
    wire [3:0]  start_mprev;
    reg  [1:0]  motion_bank;
    reg  [1:0]  port_go;
    reg  [19:0] issue_pixel;
    reg  [3:0]  issue_phase;
    reg  [1:0]  open_group;
    reg  [1:0]  open_motion;

    // frame counter
    reg [1:0] frame;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            frame <= 2'd0;
        else
            frame <= frame + 2'd1;
    end

    // staging buffer
    wire [63:0]      buf_data   [0:DEPTH-1];
    wire [2:0]       buf_port   [0:DEPTH-1];
    wire [5:0]       buf_index  [0:DEPTH-1];
    reg  [DEPTH-1:0] buf_motion;
    reg  [DEPTH-1:0] buf_valid;
    reg  [1:0]       buf_wr;
    reg  [1:0]       buf_rd;
    reg  [2:0]       buf_count;
    reg  [63:0]      write_data;

    wire        push = st_valid && st_ready;
    wire        pop = |write_take;
    wire        head_valid = buf_valid[buf_rd];
    wire [2:0]  head_port = buf_port[buf_rd];
    wire        head_motion = buf_motion[buf_rd];
    wire [5:0]  head_index = buf_index[buf_rd];
    wire        over_half = (buf_count > 3'd2);
    wire [2:0]  count_next = buf_count + {2'b00, push} - {2'b00, pop};
    wire [7:0]  head_mine = head_valid ? (8'd1 << head_port) : 8'd0;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire       gclk;
            reg [63:0] data;
            reg [2:0]  port;
            reg [5:0]  index;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (push && buf_wr == e),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                data  <= st_data;
                port  <= st_motion ? {st_macro[2], 1'b0, motion_bank[st_macro[2]]} : st_macro;
                index <= st_index;
            end

            assign buf_data[e]  = data;
            assign buf_port[e]  = port;
            assign buf_index[e] = index;
        end
    endgenerate

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            buf_wr     <= 2'd0;
            buf_rd     <= 2'd0;
            buf_count  <= 3'd0;
            buf_valid  <= {DEPTH{1'b0}};
            buf_motion <= {DEPTH{1'b0}};
            st_ready   <= 1'b0;
        end else begin
            if (push) begin
                buf_wr             <= buf_wr + 2'd1;
                buf_valid[buf_wr]  <= 1'b1;
                buf_motion[buf_wr] <= st_motion;
            end
            if (pop) begin
                buf_rd            <= buf_rd + 2'd1;
                buf_valid[buf_rd] <= 1'b0;
            end
            buf_count <= count_next;
            st_ready  <= (count_next != DEPTH);
            assert (!(push && buf_count == DEPTH));
            assert (!(pop && (write_take & ~head_mine) != 8'd0));
        end
    end

    // the head is copied every cycle and written in the cycle after its pop
    always @(posedge core_clk) begin
        write_data <= buf_data[buf_rd];
    end

    // motion words still queued, per channel
    reg [1:0] motion_queued;
    integer k;
    always @* begin
        motion_queued = 2'b00;
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (buf_valid[k] && buf_motion[k])
                motion_queued[buf_port[k][2]] = 1'b1;
        end
    end

    // pass sequencers
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_seq
            wire       start_clk;
            reg        pending;
            reg        running;
            reg        prime;
            reg        black;
            reg        sof;
            reg        mprev;
            reg        bank;
            reg  [7:0] n;
            reg  [9:0] pixel;
            reg  [9:0] left;
            reg  [1:0] phase;
            reg        go_d1;
            reg        go_d2;
            reg        go_d3;
            reg        go_d4;
            reg        first;
            reg        last;
            reg        cut;
            reg        close;
            reg        shown;
            reg        closing;

            // each channel decides one cycle ahead of its issue slot
            wire decide = (frame == (c == 0 ? 2'd3 : 2'd1));
            wire ready_fill = (phase != 2'd0) || (&fill_ready[4*c+3:4*c]);
            wire ready_motion = (pixel[3:0] != 4'd0) || (&motion_ready[4*c+3:4*c]);
            // A skip ends the pass at once. After the cut, its closing column goes out without fill data and
            // nothing more is read from the rings, which the ports then empty.
            wire kill_go = running && decide && !start[c] && skip_flush[c] && (prime || (cut && close));
            wire go = (running && decide && !start[c] && (prime || cut || credit_ok[c]) &&
                       ready_fill && ready_motion) || kill_go;
            wire show = !prime && (!cut || close);

            // An abort cuts a pass that still has pixels to issue. The next pixel closes the line in
            // the interpolator as a black last column, and the rest only drain the rings, so that the
            // windows and ring pointers stay in step for the next priming pass.
            wire cut_now = (pass_abort[c] || skip_flush[c]) && !prime && !cut &&
                           (pending || (running && !(go && left == 10'd1)));

            // pass parameters
            asc_clock_gate u_start_gate (
                .clk     (core_clk),
                .enable  (pass_start[c]),
                .scan_en (scan_en),
                .gclk    (start_clk)
            );

            always @(posedge start_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    prime <= 1'b0;
                    black <= 1'b0;
                    sof   <= 1'b0;
                    mprev <= 1'b0;
                    bank  <= 1'b0;
                    n     <= 8'd0;
                end else begin
                    prime <= pass_prime[c];
                    black <= pass_black[c] && !pass_prime[c];
                    sof   <= pass_sof[c];
                    mprev <= pass_mprev_en[c] && !pass_prime[c] && !pass_black[c];
                    bank  <= motion_bank[c];
                    n     <= (pass_black[c] && !pass_prime[c]) ? 8'h00 : pass_n[8*c+7:8*c];
                end
            end

            // ports take the parameters with start, which never comes in the cycle after pass_start
            assign start_n[8*c+7:8*c] = n;
            assign start_mprev[2*c]   = mprev && !bank;
            assign start_mprev[2*c+1] = mprev && bank;

            // motion lines alternate between f0 and f1, so the next line's can arrive while this pass runs
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    motion_bank[c] <= 1'b0;
                else if (pass_start[c] && pass_mprev_en[c] && !pass_prime[c] && !pass_black[c])
                    motion_bank[c] <= !motion_bank[c];
            end

            // left takes the pixel count at pass_start, since nothing reads it before the pass runs
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    pending <= 1'b0;
                    running <= 1'b0;
                    pixel   <= 10'd0;
                    left    <= 10'd0;
                    phase   <= 2'd0;
                end else begin
                    assert (!(pass_start[c] && (pending || running)));
                    if (pass_start[c]) begin
                        pending <= 1'b1;
                        left    <= pass_pixels[10*c+9:10*c];
                    end else if (pending && !motion_queued[c]) begin
                        pending <= 1'b0;
                        running <= 1'b1;
                        pixel   <= 10'd0;
                        phase   <= 2'd0;
                    end else if (go) begin
                        running <= (left != 10'd1) && !kill_go;
                        pixel   <= pixel + 10'd1;
                        left    <= left - 10'd1;
                        phase   <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
                    end
                end
            end

            // cut
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    cut         <= 1'b0;
                    close       <= 1'b0;
                    pass_cut[c] <= 1'b0;
                end else begin
                    pass_cut[c] <= cut_now;
                    if (pass_start[c]) begin
                        cut   <= 1'b0;
                        close <= 1'b0;
                    end else if (cut_now) begin
                        cut   <= 1'b1;
                        close <= 1'b1;
                    end else if (go) begin
                        close <= 1'b0;
                    end
                end
            end

            // ports start one cycle after the motion words are all written
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    start[c] <= 1'b0;
                else
                    start[c] <= pending && !pass_start[c] && !motion_queued[c];
            end

            // issued pixel, held until the next decision
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    port_go[c]               <= 1'b0;
                    issue[c]                 <= 1'b0;
                    issue_pixel[10*c+9:10*c] <= 10'd0;
                    issue_phase[2*c+1:2*c]   <= 2'd0;
                    open_group[c]            <= 1'b0;
                    open_motion[c]           <= 1'b0;
                    first                    <= 1'b0;
                    last                     <= 1'b0;
                    shown                    <= 1'b0;
                    closing                  <= 1'b0;
                    go_d1                    <= 1'b0;
                    go_d2                    <= 1'b0;
                    go_d3                    <= 1'b0;
                    go_d4                    <= 1'b0;
                end else begin
                    port_go[c] <= go && !black;
                    issue[c]   <= go && show;
                    go_d1      <= go;
                    go_d2      <= go_d1;
                    go_d3      <= go_d2;
                    go_d4      <= go_d3;
                    if (go) begin
                        issue_pixel[10*c+9:10*c] <= pixel;
                        issue_phase[2*c+1:2*c]   <= phase;
                        open_group[c]            <= (phase == 2'd1) && (left >= 10'd3);
                        open_motion[c]           <= (pixel[3:0] == 4'd15) && (left >= 10'd2);
                        first                    <= (pixel == 10'd0);
                        last                     <= (left == 10'd1) || kill_go;
                        shown                    <= show;
                        closing                  <= close;
                    end
                end
            end

            // column flags, aligned with the port column registers
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    col_valid[c] <= 1'b0;
                    col_first[c] <= 1'b0;
                    col_last[c]  <= 1'b0;
                    col_sof[c]   <= 1'b0;
                    col_black[c] <= 1'b0;
                    pass_done[c] <= 1'b0;
                end else begin
                    col_valid[c] <= go_d4 && shown;
                    col_first[c] <= go_d4 && shown && first;
                    col_last[c]  <= go_d4 && shown && (last || closing);
                    col_sof[c]   <= go_d4 && shown && first && sof && (!closing || skip_flush[c]);
                    col_black[c] <= go_d4 && (black || closing);
                    pass_done[c] <= go_d4 && last;
                end
            end
        end
    endgenerate

    // line-buffer ports
    asc_lb_port #(.CHANNEL(0), .FIELD(0)) u_lbp_c0_f0 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[0]),
        .start_n      (start_n[1:0]),
        .start_mprev  (start_mprev[0]),
        .go           (port_go[0]),
        .pixel        (issue_pixel[9:0]),
        .phase        (issue_phase[1:0]),
        .open_group   (open_group[0]),
        .open_motion  (open_motion[0]),
        .fill_ready   (fill_ready[0]),
        .motion_ready (motion_ready[0]),
        .ring_reserve (ring_reserve[0]),
        .ring_room    (ring_room[0]),
        .flush        (skip_flush[0]),
        .ring_clear   (ring_clear[0]),
        .head_mine    (head_mine[0]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[0]),
        .col_data     (port_data[59:0]),
        .col_mprev    (port_mprev[3:0])
    );

    asc_lb_port #(.CHANNEL(0), .FIELD(1)) u_lbp_c0_f1 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[0]),
        .start_n      (start_n[3:2]),
        .start_mprev  (start_mprev[1]),
        .go           (port_go[0]),
        .pixel        (issue_pixel[9:0]),
        .phase        (issue_phase[1:0]),
        .open_group   (open_group[0]),
        .open_motion  (open_motion[0]),
        .fill_ready   (fill_ready[1]),
        .motion_ready (motion_ready[1]),
        .ring_reserve (ring_reserve[1]),
        .ring_room    (ring_room[1]),
        .flush        (skip_flush[0]),
        .ring_clear   (ring_clear[1]),
        .head_mine    (head_mine[1]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[1]),
        .col_data     (port_data[119:60]),
        .col_mprev    (port_mprev[7:4])
    );

    asc_lb_port #(.CHANNEL(0), .FIELD(2)) u_lbp_c0_f2 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[0]),
        .start_n      (start_n[5:4]),
        .start_mprev  (1'b0),
        .go           (port_go[0]),
        .pixel        (issue_pixel[9:0]),
        .phase        (issue_phase[1:0]),
        .open_group   (open_group[0]),
        .open_motion  (open_motion[0]),
        .fill_ready   (fill_ready[2]),
        .motion_ready (motion_ready[2]),
        .ring_reserve (ring_reserve[2]),
        .ring_room    (ring_room[2]),
        .flush        (skip_flush[0]),
        .ring_clear   (ring_clear[2]),
        .head_mine    (head_mine[2]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[2]),
        .col_data     (port_data[179:120]),
        .col_mprev    ()
    );

    asc_lb_port #(.CHANNEL(0), .FIELD(3)) u_lbp_c0_f3 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[0]),
        .start_n      (start_n[7:6]),
        .start_mprev  (1'b0),
        .go           (port_go[0]),
        .pixel        (issue_pixel[9:0]),
        .phase        (issue_phase[1:0]),
        .open_group   (open_group[0]),
        .open_motion  (open_motion[0]),
        .fill_ready   (fill_ready[3]),
        .motion_ready (motion_ready[3]),
        .ring_reserve (ring_reserve[3]),
        .ring_room    (ring_room[3]),
        .flush        (skip_flush[0]),
        .ring_clear   (ring_clear[3]),
        .head_mine    (head_mine[3]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[3]),
        .col_data     (port_data[239:180]),
        .col_mprev    ()
    );

    asc_lb_port #(.CHANNEL(1), .FIELD(0)) u_lbp_c1_f0 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[1]),
        .start_n      (start_n[9:8]),
        .start_mprev  (start_mprev[2]),
        .go           (port_go[1]),
        .pixel        (issue_pixel[19:10]),
        .phase        (issue_phase[3:2]),
        .open_group   (open_group[1]),
        .open_motion  (open_motion[1]),
        .fill_ready   (fill_ready[4]),
        .motion_ready (motion_ready[4]),
        .ring_reserve (ring_reserve[4]),
        .ring_room    (ring_room[4]),
        .flush        (skip_flush[1]),
        .ring_clear   (ring_clear[4]),
        .head_mine    (head_mine[4]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[4]),
        .col_data     (port_data[299:240]),
        .col_mprev    (port_mprev[11:8])
    );

    asc_lb_port #(.CHANNEL(1), .FIELD(1)) u_lbp_c1_f1 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[1]),
        .start_n      (start_n[11:10]),
        .start_mprev  (start_mprev[3]),
        .go           (port_go[1]),
        .pixel        (issue_pixel[19:10]),
        .phase        (issue_phase[3:2]),
        .open_group   (open_group[1]),
        .open_motion  (open_motion[1]),
        .fill_ready   (fill_ready[5]),
        .motion_ready (motion_ready[5]),
        .ring_reserve (ring_reserve[5]),
        .ring_room    (ring_room[5]),
        .flush        (skip_flush[1]),
        .ring_clear   (ring_clear[5]),
        .head_mine    (head_mine[5]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[5]),
        .col_data     (port_data[359:300]),
        .col_mprev    (port_mprev[15:12])
    );

    asc_lb_port #(.CHANNEL(1), .FIELD(2)) u_lbp_c1_f2 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[1]),
        .start_n      (start_n[13:12]),
        .start_mprev  (1'b0),
        .go           (port_go[1]),
        .pixel        (issue_pixel[19:10]),
        .phase        (issue_phase[3:2]),
        .open_group   (open_group[1]),
        .open_motion  (open_motion[1]),
        .fill_ready   (fill_ready[6]),
        .motion_ready (motion_ready[6]),
        .ring_reserve (ring_reserve[6]),
        .ring_room    (ring_room[6]),
        .flush        (skip_flush[1]),
        .ring_clear   (ring_clear[6]),
        .head_mine    (head_mine[6]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[6]),
        .col_data     (port_data[419:360]),
        .col_mprev    ()
    );

    asc_lb_port #(.CHANNEL(1), .FIELD(3)) u_lbp_c1_f3 (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_srst_n  (core_srst_n),
        .scan_en      (scan_en),
        .start        (start[1]),
        .start_n      (start_n[15:14]),
        .start_mprev  (1'b0),
        .go           (port_go[1]),
        .pixel        (issue_pixel[19:10]),
        .phase        (issue_phase[3:2]),
        .open_group   (open_group[1]),
        .open_motion  (open_motion[1]),
        .fill_ready   (fill_ready[7]),
        .motion_ready (motion_ready[7]),
        .ring_reserve (ring_reserve[7]),
        .ring_room    (ring_room[7]),
        .flush        (skip_flush[1]),
        .ring_clear   (ring_clear[7]),
        .head_mine    (head_mine[7]),
        .head_motion  (head_motion),
        .head_index   (head_index),
        .over_half    (over_half),
        .write_data   (write_data),
        .write_take   (write_take[7]),
        .col_data     (port_data[479:420]),
        .col_mprev    ()
    );

    // outputs
    assign ring_room0 = ring_room[0];
    assign ring_room1 = ring_room[1];
    assign ring_room2 = ring_room[2];
    assign ring_room3 = ring_room[3];
    assign ring_room4 = ring_room[4];
    assign ring_room5 = ring_room[5];
    assign ring_room6 = ring_room[6];
    assign ring_room7 = ring_room[7];

    assign ring_clear0 = &ring_clear[3:0];
    assign ring_clear1 = &ring_clear[7:4];

    assign pass_done0 = pass_done[0];
    assign pass_done1 = pass_done[1];
    assign pass_cut0  = pass_cut[0];
    assign pass_cut1  = pass_cut[1];
    assign issue0     = issue[0];
    assign issue1     = issue[1];

    assign col_valid0 = col_valid[0];
    assign col_data0  = port_data[239:0];
    assign col_mprev0 = port_mprev[3:0] | port_mprev[7:4];
    assign col_first0 = col_first[0];
    assign col_last0  = col_last[0];
    assign col_sof0   = col_sof[0];
    assign col_black0 = col_black[0];

    assign col_valid1 = col_valid[1];
    assign col_data1  = port_data[479:240];
    assign col_mprev1 = port_mprev[11:8] | port_mprev[15:12];
    assign col_first1 = col_first[1];
    assign col_last1  = col_last[1];
    assign col_sof1   = col_sof[1];
    assign col_black1 = col_black[1];

endmodule
