module asc_field_ctrl (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         core_srst_n,
    input  wire         scan_en,

    input  wire         ch_enable0,
    input  wire         ch_enable1,
    input  wire [9:0]   cm_line_pixels0,
    input  wire [9:0]   cm_line_pixels1,
    input  wire [8:0]   cm_in_lines0,
    input  wire [8:0]   cm_in_lines1,
    input  wire [8:0]   cm_out_lines0,
    input  wire [8:0]   cm_out_lines1,
    input  wire [12:0]  cm_vstep0,
    input  wire [12:0]  cm_vstep1,
    input  wire [1:0]   cm_field_order0,
    input  wire [1:0]   cm_field_order1,
    input  wire [8:0]   cm_fs_base0,
    input  wire [8:0]   cm_fs_base1,
    input  wire [13:0]  cm_mo_base0,
    input  wire [13:0]  cm_mo_base1,
    input  wire         reg_commit0,
    input  wire         reg_commit1,
    input  wire         fstart_toggle0,
    input  wire         fstart_toggle1,
    input  wire         fstart_f0,
    input  wire         fstart_f1,
    input  wire         ofifo_flush0,
    input  wire         ofifo_flush1,

    output wire [9:0]   sh_line_pixels0,
    output wire [9:0]   sh_line_pixels1,
    output wire [8:0]   sh_in_lines0,
    output wire [8:0]   sh_in_lines1,
    output wire [8:0]   sh_fs_base0,
    output wire [8:0]   sh_fs_base1,
    output wire [13:0]  sh_mo_base0,
    output wire [13:0]  sh_mo_base1,
    output wire         ch_active0,
    output wire         ch_active1,

    input  wire         in_field_start0,
    input  wire         in_field_start1,
    input  wire         in_field_end0,
    input  wire         in_field_end1,
    input  wire         in_field_good0,
    input  wire         in_field_good1,
    input  wire         in_field_f0,
    input  wire         in_field_f1,
    output wire [2:0]   in_wr_slot0,
    output wire [2:0]   in_wr_slot1,

    output wire         fj_valid0,
    output wire         fj_valid1,
    output wire         fj_valid2,
    output wire         fj_valid3,
    output wire         fj_valid4,
    output wire         fj_valid5,
    output wire         fj_valid6,
    output wire         fj_valid7,
    input  wire         fj_ready0,
    input  wire         fj_ready1,
    input  wire         fj_ready2,
    input  wire         fj_ready3,
    input  wire         fj_ready4,
    input  wire         fj_ready5,
    input  wire         fj_ready6,
    input  wire         fj_ready7,
    output wire [2:0]   fj_slot0,
    output wire [2:0]   fj_slot1,
    output wire [2:0]   fj_slot2,
    output wire [2:0]   fj_slot3,
    output wire [2:0]   fj_slot4,
    output wire [2:0]   fj_slot5,
    output wire [2:0]   fj_slot6,
    output wire [2:0]   fj_slot7,
    output wire [1:0]   fj_n0,
    output wire [1:0]   fj_n1,
    output wire [1:0]   fj_n2,
    output wire [1:0]   fj_n3,
    output wire [1:0]   fj_n4,
    output wire [1:0]   fj_n5,
    output wire [1:0]   fj_n6,
    output wire [1:0]   fj_n7,
    output wire [8:0]   fj_line00,
    output wire [8:0]   fj_line01,
    output wire [8:0]   fj_line02,
    output wire [8:0]   fj_line03,
    output wire [8:0]   fj_line04,
    output wire [8:0]   fj_line05,
    output wire [8:0]   fj_line06,
    output wire [8:0]   fj_line07,
    output wire [8:0]   fj_line10,
    output wire [8:0]   fj_line11,
    output wire [8:0]   fj_line12,
    output wire [8:0]   fj_line13,
    output wire [8:0]   fj_line14,
    output wire [8:0]   fj_line15,
    output wire [8:0]   fj_line16,
    output wire [8:0]   fj_line17,
    output wire [8:0]   fj_line20,
    output wire [8:0]   fj_line21,
    output wire [8:0]   fj_line22,
    output wire [8:0]   fj_line23,
    output wire [8:0]   fj_line24,
    output wire [8:0]   fj_line25,
    output wire [8:0]   fj_line26,
    output wire [8:0]   fj_line27,
    output wire [3:0]   fj_chunks0,
    output wire [3:0]   fj_chunks1,
    output wire [3:0]   fj_chunks2,
    output wire [3:0]   fj_chunks3,
    output wire [3:0]   fj_chunks4,
    output wire [3:0]   fj_chunks5,
    output wire [3:0]   fj_chunks6,
    output wire [3:0]   fj_chunks7,

    output wire         mo_rd_req0,
    output wire         mo_rd_req1,
    output wire [8:0]   mo_rd_line0,
    output wire [8:0]   mo_rd_line1,
    input  wire         mo_rd_done0,
    input  wire         mo_rd_done1,
    output wire         mo_wr_field_start0,
    output wire         mo_wr_field_start1,

    output wire         cf_req0,
    output wire         cf_req1,
    output wire [6:0]   cf_index0,
    output wire [6:0]   cf_index1,
    input  wire         cf_done0,
    input  wire         cf_done1,

    input  wire         line_mult_done0,
    input  wire         line_mult_done1,

    output wire         pass_start0,
    output wire         pass_start1,
    output wire         pass_prime0,
    output wire         pass_prime1,
    output wire         pass_black0,
    output wire         pass_black1,
    output wire         pass_sof0,
    output wire         pass_sof1,
    output wire         start_f0,
    output wire         start_f1,
    output wire         start_waiting0,
    output wire         start_waiting1,
    output wire         pass_mprev_en0,
    output wire         pass_mprev_en1,
    output wire [9:0]   pass_pixels0,
    output wire [9:0]   pass_pixels1,
    output wire [7:0]   pass_n0,
    output wire [7:0]   pass_n1,
    output wire         pass_abort0,
    output wire         pass_abort1,
    input  wire         pass_done0,
    input  wire         pass_done1,
    input  wire         pass_cut0,
    input  wire         pass_cut1,

    input  wire         line_toggle0,
    input  wire         line_toggle1,
    output wire         skip_flush0,
    output wire         skip_flush1,
    input  wire         ring_clear0,
    input  wire         ring_clear1,
    input  wire         rd_flowing,
    input  wire         rd_stall_end,
    output wire         skip_mark0,
    output wire         skip_mark1,
    output wire [8:0]   skip_lines0,
    output wire [8:0]   skip_lines1,
    output wire         skip_sof0,
    output wire         skip_sof1,
    output wire [8:0]   mo_wr_start_line0,
    output wire [8:0]   mo_wr_start_line1,

    output wire [31:0]  field_status0,
    output wire [31:0]  field_status1,
    output wire [23:0]  phase_status0,
    output wire [23:0]  phase_status1,
    output wire [31:0]  advance_count0,
    output wire [31:0]  advance_count1,

    output wire         ev_incomplete0,
    output wire         ev_incomplete1
);

    localparam [1:0] SLOT_EMPTY   = 2'd0;
    localparam [1:0] SLOT_WRITING = 2'd1;
    localparam [1:0] SLOT_GOOD    = 2'd2;
    localparam [1:0] SLOT_BAD     = 2'd3;

    localparam [2:0] SEQ_IDLE  = 3'd0;
    localparam [2:0] SEQ_SCAN  = 3'd1;
    localparam [2:0] SEQ_SETUP = 3'd2;
    localparam [2:0] SEQ_PHASE = 3'd3;
    localparam [2:0] SEQ_RUN   = 3'd4;

    localparam [1:0] JOB_IDLE  = 2'd0;
    localparam [1:0] JOB_CALC  = 2'd1;
    localparam [1:0] JOB_ISSUE = 2'd2;
    localparam [1:0] JOB_OFFER = 2'd3;

    localparam [1:0] SKIP_IDLE  = 2'd0;
    localparam [1:0] SKIP_DRAIN = 2'd1;
    localparam [1:0] SKIP_STEP  = 2'd2;

    function [8:0] clamp_line;
        input signed [10:0] line;
        input [8:0] lines;
        begin
            if (line < 0)
                clamp_line = 9'd0;
            else if (line >= $signed({2'b00, lines}))
                clamp_line = lines - 9'd1;
            else
                clamp_line = line[8:0];
        end
    endfunction

    // free-running stamp counter
    reg [23:0] cycle_count;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            cycle_count <= 24'd0;
        else
            cycle_count <= cycle_count + 24'd1;
    end

    // per-channel port views
    wire        enable        [0:1];
    wire [9:0]  cm_pixels     [0:1];
    wire [8:0]  cm_in_lines   [0:1];
    wire [8:0]  cm_out_lines  [0:1];
    wire [12:0] cm_vstep      [0:1];
    wire [1:0]  cm_order      [0:1];
    wire [8:0]  cm_fs_base    [0:1];
    wire [13:0] cm_mo_base    [0:1];
    wire        commit        [0:1];
    wire        fstart_toggle [0:1];
    wire        fstart_f      [0:1];
    wire        flush         [0:1];
    wire        in_start      [0:1];
    wire        in_end        [0:1];
    wire        in_good       [0:1];
    wire        in_f          [0:1];
    wire        mo_done       [0:1];
    wire        cf_done       [0:1];
    wire        mult_done     [0:1];
    wire        pass_done     [0:1];
    wire        pass_cut      [0:1];
    wire        line_toggle   [0:1];
    wire        ring_clear    [0:1];
    wire [7:0]  fj_ready;

    assign enable[0]        = ch_enable0;
    assign enable[1]        = ch_enable1;
    assign cm_pixels[0]     = cm_line_pixels0;
    assign cm_pixels[1]     = cm_line_pixels1;
    assign cm_in_lines[0]   = cm_in_lines0;
    assign cm_in_lines[1]   = cm_in_lines1;
    assign cm_out_lines[0]  = cm_out_lines0;
    assign cm_out_lines[1]  = cm_out_lines1;
    assign cm_vstep[0]      = cm_vstep0;
    assign cm_vstep[1]      = cm_vstep1;
    assign cm_order[0]      = cm_field_order0;
    assign cm_order[1]      = cm_field_order1;
    assign cm_fs_base[0]    = cm_fs_base0;
    assign cm_fs_base[1]    = cm_fs_base1;
    assign cm_mo_base[0]    = cm_mo_base0;
    assign cm_mo_base[1]    = cm_mo_base1;
    assign commit[0]        = reg_commit0;
    assign commit[1]        = reg_commit1;
    assign fstart_toggle[0] = fstart_toggle0;
    assign fstart_toggle[1] = fstart_toggle1;
    assign fstart_f[0]      = fstart_f0;
    assign fstart_f[1]      = fstart_f1;
    assign flush[0]         = ofifo_flush0;
    assign flush[1]         = ofifo_flush1;
    assign in_start[0]      = in_field_start0;
    assign in_start[1]      = in_field_start1;
    assign in_end[0]        = in_field_end0;
    assign in_end[1]        = in_field_end1;
    assign in_good[0]       = in_field_good0;
    assign in_good[1]       = in_field_good1;
    assign in_f[0]          = in_field_f0;
    assign in_f[1]          = in_field_f1;
    assign mo_done[0]       = mo_rd_done0;
    assign mo_done[1]       = mo_rd_done1;
    assign cf_done[0]       = cf_done0;
    assign cf_done[1]       = cf_done1;
    assign mult_done[0]     = line_mult_done0;
    assign mult_done[1]     = line_mult_done1;
    assign pass_done[0]     = pass_done0;
    assign pass_done[1]     = pass_done1;
    assign pass_cut[0]      = pass_cut0;
    assign pass_cut[1]      = pass_cut1;
    assign line_toggle[0]   = line_toggle0;
    assign line_toggle[1]   = line_toggle1;
    assign ring_clear[0]    = ring_clear0;
    assign ring_clear[1]    = ring_clear1;
    assign fj_ready         = {fj_ready7, fj_ready6, fj_ready5, fj_ready4, fj_ready3, fj_ready2, fj_ready1, fj_ready0};

    wire [9:0]  sh_pixels_w     [0:1];
    wire [8:0]  sh_in_lines_w   [0:1];
    wire [8:0]  sh_fs_base_w    [0:1];
    wire [13:0] sh_mo_base_w    [0:1];
    wire        active_w        [0:1];
    wire [2:0]  wr_slot_w       [0:1];
    wire        mo_req_w        [0:1];
    wire [8:0]  mo_line_w       [0:1];
    wire        mo_wr_start_w   [0:1];
    wire        cf_req_w        [0:1];
    wire [6:0]  cf_index_w      [0:1];
    wire        pass_start_w    [0:1];
    wire        pass_prime_w    [0:1];
    wire        pass_black_w    [0:1];
    wire        pass_sof_w      [0:1];
    wire        start_f_w       [0:1];
    wire        start_waiting_w [0:1];
    wire        pass_mprev_w    [0:1];
    wire [9:0]  pass_pixels_w   [0:1];
    wire [7:0]  pass_n_w        [0:1];
    wire        pass_abort_w    [0:1];
    wire [31:0] field_status_w  [0:1];
    wire [23:0] phase_status_w  [0:1];
    wire [31:0] advance_w       [0:1];
    wire        incomplete_w    [0:1];
    wire        skip_flush_w    [0:1];
    wire        skip_mark_w     [0:1];
    wire [8:0]  skip_lines_w    [0:1];
    wire        skip_sof_w      [0:1];
    wire [8:0]  mo_start_line_w [0:1];
    wire [7:0]  fj_valid_w;
    wire [2:0]  fj_slot_w       [0:7];
    wire [1:0]  fj_n_w          [0:7];
    wire [8:0]  fj_line0_w      [0:7];
    wire [8:0]  fj_line1_w      [0:7];
    wire [8:0]  fj_line2_w      [0:7];
    wire [3:0]  fj_chunks_w     [0:7];

    // time since the port last returned data after a read stall
    reg [13:0] after_stall;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            after_stall <= 14'h3fff;
        else if (rd_stall_end)
            after_stall <= 14'd0;
        else if (after_stall != 14'h3fff)
            after_stall <= after_stall + 14'd1;
    end

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : chan

            // shadow registers
            reg [9:0]  sh_pixels;
            reg [8:0]  sh_in_lines;
            reg [8:0]  sh_out_lines;
            reg [12:0] sh_vstep;
            reg [1:0]  sh_order;
            reg [8:0]  sh_fs_base;
            reg [13:0] sh_mo_base;
            reg        load_pending;
            reg        loaded;

            // channel state
            reg        on;
            reg        stop_req;
            reg        toggle_q;
            reg        start_pending;
            reg        start_f;
            reg [23:0] start_time;
            reg        active;
            reg        abandon;

            // slot table
            reg  [1:0]  slot_state  [0:7];
            wire        slot_parity [0:7];
            wire [23:0] slot_end    [0:7];
            wire [23:0] slot_period [0:7];
            wire [7:0]  slot_seq    [0:7];
            reg  [2:0]  slot_rank   [0:7];
            reg [2:0]  rr_last;
            reg        in_open;
            reg [2:0]  in_slot;
            reg [7:0]  in_seq;
            reg [23:0] last_end;
            reg        incomplete;
            reg [7:0]  late_mask;

            // field set
            reg [2:0]  seq_state;
            reg [2:0]  scan_age;
            reg [2:0]  found;
            reg [2:0]  found_slot [0:3];
            reg [7:0]  found_mask;
            reg        scan_parity;
            reg        set_valid;
            reg [2:0]  set_slot [0:3];
            reg [7:0]  set_mask;
            reg        set_parity;
            reg        black;

            // field phase
            reg [2:0]  phase_step;
            reg [26:0] phase_acc;
            reg [26:0] phase_e8;
            reg [23:0] phase_period;
            reg [2:0]  field_phase;

            // line plan and fill jobs
            reg [1:0]  job_state;
            reg        job_prime;
            reg        plan_more;
            reg [8:0]  plan_line;
            reg [22:0] ypos;
            reg [3:0]  chunks;
            reg [1:0]  top_a;
            reg [1:0]  top_b;
            reg signed [10:0] calc_top_a;
            reg signed [10:0] calc_top_b;
            reg [3:0]  calc_phase;
            reg [3:0]  job_valid;
            reg [1:0]  job_n     [0:3];
            reg [8:0]  job_line0 [0:3];
            reg [8:0]  job_line1 [0:3];
            reg [8:0]  job_line2 [0:3];

            // pending pass
            reg        pend_valid;
            reg        pend_prime;
            reg [1:0]  pend_na;
            reg [1:0]  pend_nb;
            reg [3:0]  pend_phase;
            reg [8:0]  pend_line;

            // pass, coefficient and motion control
            reg        pass_busy;
            reg        pass_start_q;
            reg        pass_prime_q;
            reg        pass_black_q;
            reg        pass_sof_q;
            reg        pass_mprev_q;
            reg [9:0]  pass_pixels_q;
            reg [7:0]  pass_n_q;
            reg        cf_busy;
            reg        cf_loaded;
            reg        cf_req_q;
            reg [6:0]  cf_index_q;
            reg        mult_pending;
            reg        line_cut;
            reg        mo_busy;
            reg        mo_loaded;
            reg        mo_req_q;
            reg [8:0]  mo_line_q;
            reg        mo_wr_start_q;
            reg        interp;
            reg [9:0]  reach;
            reg [9:0]  prev_reach;
            reg [8:0]  gap_from;
            reg [8:0]  gap_to;
            reg [8:0]  prev_gap_from;
            reg [8:0]  prev_gap_to;
            reg [8:0]  mult_line;
            reg [8:0]  mo_start_line_q;

            // skip over late lines
            reg [1:0]  skip_state;
            reg [1:0]  skip_wait;
            reg [8:0]  written_to;
            reg        sof_due;
            reg        restart;
            reg        cf_stale;
            reg        mo_stale;
            reg [8:0]  due_seen;
            reg [14:0] lead;
            reg        skip_mark_q;
            reg [8:0]  skip_lines_q;
            reg        skip_sof_q;

            // status events
            reg        ev_out_start;
            reg        ev_setup;
            reg        ev_phase;
            reg        ev_prime;
            reg        ev_two;
            reg [31:0] status_fields;
            reg [2:0]  status_phase;
            reg        status_valid;
            reg [7:0]  status_out_count;
            reg [7:0]  status_in_count;
            reg [15:0] status_two_count;
            reg [15:0] status_prime_count;

            integer i;
            integer k;
            integer j;
            integer r;
            integer m;

            // window arithmetic
            wire [14:0] y_a = {1'b0, ypos[22:9]} - (set_parity ? 15'd8 : 15'd0);
            wire [14:0] y_b = {1'b0, ypos[22:9]} - (set_parity ? 15'd0 : 15'd8);
            wire [1:0] calc_delta_a = calc_top_a[1:0] - top_a;
            wire [1:0] calc_delta_b = calc_top_b[1:0] - top_b;
            wire [1:0] new_na = job_prime ? 2'd3 : (black ? 2'd0 : calc_delta_a);
            wire [1:0] new_nb = job_prime ? 2'd3 : (black ? 2'd0 : calc_delta_b);
            wire job_issue = (job_state == JOB_ISSUE);
            wire job_offered = (job_state == JOB_OFFER) & (job_valid == 4'd0);
            wire need_motion = ({1'b0, pend_line} < prev_reach) &&
                               !((pend_line >= prev_gap_from) && (pend_line < prev_gap_to));

            wire [1:0] new_n [0:3];
            wire signed [10:0] new_first [0:3];

            assign new_n[0] = new_na;
            assign new_n[1] = new_nb;
            assign new_n[2] = new_na;
            assign new_n[3] = new_nb;
            assign new_first[0] = calc_top_a + 11'sd3 - $signed({9'd0, new_na});
            assign new_first[1] = calc_top_b + 11'sd3 - $signed({9'd0, new_nb});
            assign new_first[2] = new_first[0];
            assign new_first[3] = new_first[1];

            wire [9:0] chunk_product = sh_pixels[9:4] * 10'd11;

            wire toggle_edge = fstart_toggle[c] ^ toggle_q;
            wire alloc       = in_start[c] & on;
            wire finish      = in_end[c] & on & in_open;
            wire ending      = start_pending | stop_req | abandon;
            wire quiet       = (job_state == JOB_IDLE) & ~pend_valid & ~pass_busy & ~cf_busy & ~mo_busy & ~mult_pending &
                               (skip_state == SKIP_IDLE);
            wire stop_now    = (seq_state == SEQ_IDLE) & stop_req;

            // line due at the output, counted from the SAVs of the field's active lines
            reg        line_q;
            reg [8:0]  due;
            // 14 bits hold the longest line, about 12,940 cycles at 720 pixels and 2,046 blanking samples
            reg [13:0] since;
            reg [13:0] line_period;
            wire       line_edge = line_toggle[c] ^ line_q;

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    line_q <= 1'b0;
                    due    <= 9'd0;
                    since  <= 14'd0;
                    line_period <= 14'd0;
                end else begin
                    line_q <= line_toggle[c];
                    if (line_edge)
                        since <= 14'd0;
                    else if (since != 14'h3fff)
                        since <= since + 14'd1;
                    if (toggle_edge) begin
                        due <= 9'd0;
                    end else if (line_edge) begin
                        due <= due + 9'd1;
                        if (due != 9'd0)
                            line_period <= since;
                    end
                end
            end

            // Core skips to a later line once two lines ahead of its next pass are due, or once that line is due
            // before line 0 or within the priming time after a read stall, but never again before the line it
            // skipped to has started. It skips to the first line whose SAV leaves the priming time after the
            // stall, or after the skip where no stall ended within the priming time, less 2 us for the reads
            // still in flight when the port returns data again.
            wire [8:0]  next_pass = pend_valid ? pend_line : plan_line;
            wire [13:0] prime_time = {sh_pixels, 4'd0} - {4'd0, sh_pixels} + 14'd600;
            wire        recent = after_stall < prime_time;
            wire [9:0]  late_line = {1'b0, next_pass} + ((sof_due || recent) ? 10'd1 : 10'd2);
            wire [14:0] lead_start = {1'b0, line_period} - {1'b0, since};

            wire        skip_start = (seq_state == SEQ_RUN) && (skip_state == SKIP_IDLE) && !ending && !restart &&
                                     !black && plan_more && (line_period != 14'd0) &&
                                     ({1'b0, due} >= late_line);
            wire        skip_active = skip_start || (skip_state != SKIP_IDLE);

            // next input slot, clear of the last set until the scan has found the next one
            wire [7:0] locked_slots = found[2] ? found_mask : (set_mask | found_mask);
            reg  [2:0] next_slot;
            reg  [2:0] probe;

            always @* begin
                next_slot = rr_last;
                for (k = 8; k >= 1; k = k - 1) begin
                    probe = rr_last + k[2:0];
                    if (!locked_slots[probe])
                        next_slot = probe;
                end
            end

            // slot holding a given age rank
            reg [2:0] scan_slot;

            always @* begin
                scan_slot = 3'd0;
                for (j = 0; j < 8; j = j + 1)
                    if (slot_rank[j] == scan_age)
                        scan_slot = j[2:0];
            end

            wire scan_take = (slot_state[scan_slot] == SLOT_GOOD) & ~late_mask[scan_slot] & ~found[2] &
                             ((found == 3'd0) | (slot_parity[scan_slot] == (scan_parity ^ found[0])));

            // shadow registers
            wire shadow_clk;
            wire shadow_load = (seq_state == SEQ_IDLE) & start_pending & ~stop_req & load_pending;

            asc_clock_gate u_shadow_gate (
                .clk     (core_clk),
                .enable  (shadow_load),
                .scan_en (scan_en),
                .gclk    (shadow_clk)
            );

            always @(posedge shadow_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    sh_pixels    <= 10'd0;
                    sh_in_lines  <= 9'd0;
                    sh_out_lines <= 9'd0;
                    sh_vstep     <= 13'd0;
                    sh_order     <= 2'd0;
                    sh_fs_base   <= 9'd0;
                    sh_mo_base   <= 14'd0;
                end else begin
                    sh_pixels    <= cm_pixels[c];
                    sh_in_lines  <= cm_in_lines[c];
                    sh_out_lines <= cm_out_lines[c];
                    sh_vstep     <= cm_vstep[c];
                    sh_order     <= cm_order[c];
                    sh_fs_base   <= cm_fs_base[c];
                    sh_mo_base   <= cm_mo_base[c];
                end
            end

            // field start time
            wire start_clk;
            wire field_start = toggle_edge & on & enable[c] & ~stop_req;
            wire start_merged = field_start & start_pending & (seq_state != SEQ_IDLE);

            asc_clock_gate u_start_gate (
                .clk     (core_clk),
                .enable  (field_start),
                .scan_en (scan_en),
                .gclk    (start_clk)
            );

            always @(posedge start_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    start_f    <= 1'b0;
                    start_time <= 24'd0;
                end else begin
                    start_f    <= fstart_f[c];
                    start_time <= cycle_count;
                end
            end

            // enable and field start
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    load_pending  <= 1'b1;
                    loaded        <= 1'b0;
                    on            <= 1'b0;
                    stop_req      <= 1'b0;
                    toggle_q      <= 1'b0;
                    start_pending <= 1'b0;
                    active        <= 1'b0;
                end else begin
                    toggle_q <= fstart_toggle[c];

                    if (commit[c])
                        load_pending <= 1'b1;

                    if (!on && enable[c])
                        on <= 1'b1;

                    if (on && !enable[c])
                        stop_req <= 1'b1;

                    if (field_start)
                        start_pending <= 1'b1;

                    // a field start seen before an output reset belongs to a field the formatter dropped
                    if (flush[c])
                        start_pending <= 1'b0;

                    if (seq_state == SEQ_IDLE && start_pending && !stop_req) begin
                        start_pending <= field_start;
                        if (load_pending) begin
                            loaded       <= 1'b1;
                            load_pending <= commit[c];
                        end
                    end

                    if (stop_now) begin
                        on            <= 1'b0;
                        stop_req      <= 1'b0;
                        start_pending <= 1'b0;
                        loaded        <= 1'b0;
                        load_pending  <= 1'b1;
                    end

                    active <= on & loaded & ~stop_req;
                end
            end

            // slot entries, stamped at the field's start and end
            genvar s;
            for (s = 0; s < 8; s = s + 1) begin : slot
                wire       open_clk;
                wire       close_clk;
                reg [7:0]  number;
                reg        parity;
                reg [23:0] end_time;
                reg [23:0] period;

                asc_clock_gate u_open_gate (
                    .clk     (core_clk),
                    .enable  (alloc && next_slot == s),
                    .scan_en (scan_en),
                    .gclk    (open_clk)
                );

                asc_clock_gate u_close_gate (
                    .clk     (core_clk),
                    .enable  (finish && in_slot == s),
                    .scan_en (scan_en),
                    .gclk    (close_clk)
                );

                always @(posedge open_clk or negedge core_rst_n) begin
                    if (!core_rst_n)
                        number <= 8'd0;
                    else
                        number <= in_seq;
                end

                always @(posedge close_clk or negedge core_rst_n) begin
                    if (!core_rst_n) begin
                        parity   <= 1'b0;
                        end_time <= 24'd0;
                        period   <= 24'd0;
                    end else begin
                        parity   <= in_f[c] ^ sh_order[0];
                        end_time <= cycle_count;
                        period   <= cycle_count - last_end;
                    end
                end

                assign slot_seq[s]    = number;
                assign slot_parity[s] = parity;
                assign slot_end[s]    = end_time;
                assign slot_period[s] = period;
            end

            // last end stamp
            wire finish_clk;

            asc_clock_gate u_finish_gate (
                .clk     (core_clk),
                .enable  (finish),
                .scan_en (scan_en),
                .gclk    (finish_clk)
            );

            always @(posedge finish_clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    last_end <= 24'd0;
                else
                    last_end <= cycle_count;
            end

            // slot table
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    for (r = 0; r < 8; r = r + 1) begin
                        slot_state[r] <= SLOT_EMPTY;
                        slot_rank[r]  <= r[2:0];
                    end
                    rr_last    <= 3'd7;
                    in_open    <= 1'b0;
                    in_slot    <= 3'd0;
                    in_seq     <= 8'd0;
                    incomplete <= 1'b0;
                    late_mask  <= 8'd0;
                end else begin
                    incomplete <= 1'b0;

                    // a field that ends after the start stamp is no candidate for that start
                    if (finish)
                        late_mask[in_slot] <= 1'b1;
                    if (field_start)
                        late_mask <= 8'd0;

                    if (finish) begin
                        slot_state[in_slot] <= in_good[c] ? SLOT_GOOD : SLOT_BAD;
                        in_open             <= 1'b0;
                        incomplete          <= ~in_good[c];
                    end

                    // a start without an end leaves the open field unusable
                    if (alloc) begin
                        if (in_open && !finish)
                            slot_state[in_slot] <= SLOT_BAD;
                        for (r = 0; r < 8; r = r + 1)
                            if (slot_rank[r] < slot_rank[next_slot])
                                slot_rank[r] <= slot_rank[r] + 3'd1;
                        slot_rank[next_slot]  <= 3'd0;
                        slot_state[next_slot] <= SLOT_WRITING;
                        in_seq                <= in_seq + 8'd1;
                        rr_last               <= next_slot;
                        in_slot               <= next_slot;
                        in_open               <= 1'b1;
                    end

                    if (stop_now) begin
                        for (r = 0; r < 8; r = r + 1)
                            slot_state[r] <= SLOT_EMPTY;
                        in_open <= 1'b0;
                        in_seq  <= 8'd0;
                        rr_last <= 3'd7;
                    end
                end
            end

            // field setup values
            wire setup_clk;

            asc_clock_gate u_setup_gate (
                .clk     (core_clk),
                .enable  (seq_state == SEQ_SETUP),
                .scan_en (scan_en),
                .gclk    (setup_clk)
            );

            always @(posedge setup_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    phase_period <= 24'd0;
                    phase_e8     <= 27'd0;
                    chunks       <= 4'd0;
                end else begin
                    phase_period <= slot_period[found_slot[0]];
                    phase_e8     <= {start_time - slot_end[found_slot[0]], 3'b000};
                    // divide by 48, exact for multiples of 48 up to 720
                    chunks       <= chunk_product[8:5];
                end
            end

            // window tops
            wire calc_clk;

            asc_clock_gate u_calc_gate (
                .clk     (core_clk),
                .enable  (job_state == JOB_CALC),
                .scan_en (scan_en),
                .gclk    (calc_clk)
            );

            always @(posedge calc_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    calc_top_a <= 11'sd0;
                    calc_top_b <= 11'sd0;
                    calc_phase <= 4'd0;
                end else begin
                    calc_top_a <= $signed(y_a[14:4]) - 11'sd1;
                    calc_top_b <= $signed(y_b[14:4]) - 11'sd1;
                    calc_phase <= y_a[3:0];
                end
            end

            // fill jobs
            wire job_clk;

            asc_clock_gate u_job_gate (
                .clk     (core_clk),
                .enable  (job_issue),
                .scan_en (scan_en),
                .gclk    (job_clk)
            );

            always @(posedge job_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    for (m = 0; m < 4; m = m + 1) begin
                        job_n[m]     <= 2'd0;
                        job_line0[m] <= 9'd0;
                        job_line1[m] <= 9'd0;
                        job_line2[m] <= 9'd0;
                    end
                end else begin
                    for (m = 0; m < 4; m = m + 1) begin
                        job_n[m]     <= new_n[m];
                        job_line0[m] <= clamp_line(new_first[m], sh_in_lines);
                        job_line1[m] <= clamp_line(new_first[m] + 11'sd1, sh_in_lines);
                        job_line2[m] <= clamp_line(new_first[m] + 11'sd2, sh_in_lines);
                    end
                end
            end

            // pending line
            wire pend_clk;

            asc_clock_gate u_pend_gate (
                .clk     (core_clk),
                .enable  (job_offered),
                .scan_en (scan_en),
                .gclk    (pend_clk)
            );

            always @(posedge pend_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    pend_na    <= 2'd0;
                    pend_nb    <= 2'd0;
                    pend_phase <= 4'd0;
                    pend_line  <= 9'd0;
                    top_a      <= 2'd0;
                    top_b      <= 2'd0;
                end else begin
                    pend_na    <= new_na;
                    pend_nb    <= new_nb;
                    pend_phase <= calc_phase;
                    pend_line  <= plan_line;
                    top_a      <= calc_top_a[1:0];
                    top_b      <= calc_top_b[1:0];
                end
            end

            // field sequencer
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    seq_state     <= SEQ_IDLE;
                    scan_age      <= 3'd0;
                    found         <= 3'd0;
                    found_mask    <= 8'd0;
                    scan_parity   <= 1'b0;
                    set_valid     <= 1'b0;
                    set_mask      <= 8'd0;
                    set_parity    <= 1'b0;
                    black         <= 1'b1;
                    phase_step    <= 3'd0;
                    phase_acc     <= 27'd0;
                    field_phase   <= 3'd0;
                    job_state     <= JOB_IDLE;
                    job_prime     <= 1'b0;
                    plan_more     <= 1'b0;
                    plan_line     <= 9'd0;
                    ypos          <= 23'd0;
                    job_valid     <= 4'd0;
                    pend_valid    <= 1'b0;
                    pend_prime    <= 1'b0;
                    pass_busy     <= 1'b0;
                    pass_start_q  <= 1'b0;
                    pass_prime_q  <= 1'b0;
                    pass_black_q  <= 1'b0;
                    pass_sof_q    <= 1'b0;
                    pass_mprev_q  <= 1'b0;
                    pass_pixels_q <= 10'd0;
                    pass_n_q      <= 8'd0;
                    cf_busy       <= 1'b0;
                    cf_loaded     <= 1'b0;
                    cf_req_q      <= 1'b0;
                    cf_index_q    <= 7'd0;
                    mult_pending  <= 1'b0;
                    line_cut      <= 1'b0;
                    abandon       <= 1'b0;
                    mo_busy       <= 1'b0;
                    mo_loaded     <= 1'b0;
                    mo_req_q      <= 1'b0;
                    mo_line_q     <= 9'd0;
                    mo_wr_start_q <= 1'b0;
                    interp        <= 1'b0;
                    reach         <= 10'd0;
                    prev_reach    <= 10'd0;
                    gap_from      <= 9'd0;
                    gap_to        <= 9'd0;
                    prev_gap_from <= 9'd0;
                    prev_gap_to   <= 9'd0;
                    mult_line     <= 9'd0;
                    mo_start_line_q <= 9'd0;
                    skip_state    <= SKIP_IDLE;
                    skip_wait     <= 2'd0;
                    written_to    <= 9'd0;
                    sof_due       <= 1'b0;
                    restart       <= 1'b0;
                    cf_stale      <= 1'b0;
                    mo_stale      <= 1'b0;
                    due_seen      <= 9'd0;
                    lead          <= 15'd0;
                    skip_mark_q   <= 1'b0;
                    skip_lines_q  <= 9'd0;
                    skip_sof_q    <= 1'b0;
                    ev_out_start  <= 1'b0;
                    ev_setup      <= 1'b0;
                    ev_phase      <= 1'b0;
                    ev_prime      <= 1'b0;
                    ev_two        <= 1'b0;
                    for (i = 0; i < 4; i = i + 1) begin
                        found_slot[i] <= 3'd0;
                        set_slot[i]   <= 3'd0;
                    end
                end else begin
                    pass_start_q  <= 1'b0;
                    cf_req_q      <= 1'b0;
                    mo_req_q      <= 1'b0;
                    mo_wr_start_q <= 1'b0;
                    skip_mark_q   <= 1'b0;
                    ev_out_start  <= 1'b0;
                    ev_setup      <= 1'b0;
                    ev_phase      <= 1'b0;
                    ev_prime      <= 1'b0;
                    ev_two        <= 1'b0;

                    if (pass_done[c])
                        pass_busy <= 1'b0;

                    // count a line as reached only when its last pixel leaves the multipliers
                    // before the next field start, because a later line never has its motion
                    // written in time and must read as m_prev = 0. A line cut short by an output
                    // reset writes no whole motion line at all.
                    if (mult_done[c]) begin
                        mult_pending <= 1'b0;
                        line_cut     <= 1'b0;
                        if (mult_pending && !line_cut && !start_pending && !stop_req) begin
                            reach <= {1'b0, mult_line} + 10'd1;

                            // lines skipped before this one stay unreached
                            if ({1'b0, mult_line} != reach) begin
                                if (gap_from == gap_to)
                                    gap_from <= reach[8:0];
                                gap_to <= mult_line;
                            end
                        end
                    end

                    if (pass_cut[c])
                        line_cut <= 1'b1;

                    // a second start before the first is taken ends a field that reached no line
                    if (start_merged) begin
                        reach    <= 10'd0;
                        gap_from <= 9'd0;
                        gap_to   <= 9'd0;
                    end

                    // output reset
                    if (flush[c] && seq_state != SEQ_IDLE)
                        abandon <= 1'b1;

                    // a fetch or read for a line dropped by a skip loads nothing for the line after it
                    if (cf_done[c]) begin
                        cf_busy   <= 1'b0;
                        cf_loaded <= !cf_stale;
                        cf_stale  <= 1'b0;
                    end

                    if (mo_done[c]) begin
                        mo_busy   <= 1'b0;
                        mo_loaded <= !mo_stale;
                        mo_stale  <= 1'b0;
                    end

                    for (i = 0; i < 4; i = i + 1)
                        if (fj_ready[4 * c + i])
                            job_valid[i] <= 1'b0;

                    case (seq_state)
                        SEQ_IDLE: begin
                            cf_loaded <= 1'b0;
                            mo_loaded <= 1'b0;
                            if (stop_now) begin
                                set_valid  <= 1'b0;
                                set_mask   <= 8'd0;
                                found_mask <= 8'd0;
                                interp     <= 1'b0;
                                reach      <= 10'd0;
                                prev_reach <= 10'd0;
                                gap_from      <= 9'd0;
                                gap_to        <= 9'd0;
                                prev_gap_from <= 9'd0;
                                prev_gap_to   <= 9'd0;
                            end else if (start_pending) begin
                                seq_state    <= SEQ_SCAN;
                                scan_age     <= 3'd0;
                                found        <= 3'd0;
                                found_mask   <= 8'd0;
                                prev_reach   <= interp ? reach : 10'd0;
                                reach        <= 10'd0;
                                prev_gap_from <= gap_from;
                                prev_gap_to   <= gap_to;
                                gap_from      <= 9'd0;
                                gap_to        <= 9'd0;
                                ev_out_start <= 1'b1;
                            end
                        end

                        SEQ_SCAN: begin
                            if (alloc) begin
                                scan_age   <= 3'd0;
                                found      <= 3'd0;
                                found_mask <= 8'd0;
                            end else begin
                                if (scan_take) begin
                                    found_slot[found[1:0]] <= scan_slot;
                                    found_mask[scan_slot]  <= 1'b1;
                                    found                  <= found + 3'd1;
                                    if (found == 3'd0)
                                        scan_parity <= slot_parity[scan_slot];
                                end
                                scan_age <= scan_age + 3'd1;
                                if (scan_age == 3'd7)
                                    seq_state <= SEQ_SETUP;
                            end
                        end

                        SEQ_SETUP: begin
                            set_valid    <= found[2] & loaded;
                            set_mask     <= (found[2] & loaded) ? found_mask : 8'd0;
                            if (!(found[2] & loaded))
                                found_mask <= 8'd0;
                            set_parity   <= scan_parity;
                            black        <= ~(found[2] & loaded);
                            for (i = 0; i < 4; i = i + 1)
                                set_slot[i] <= found_slot[i];
                            phase_acc    <= 27'd0;
                            phase_step   <= 3'd1;
                            field_phase  <= 3'd0;
                            ev_setup     <= 1'b1;
                            seq_state    <= found[2] ? SEQ_PHASE : SEQ_RUN;
                        end

                        // count k in 1..7 with 8E >= kP, one k a cycle
                        SEQ_PHASE: begin
                            phase_acc  <= phase_acc + {3'b000, phase_period};
                            phase_step <= phase_step + 3'd1;
                            if (phase_step != 3'd1 && phase_e8 >= phase_acc)
                                field_phase <= field_phase + 3'd1;
                            if (phase_step == 3'd0) begin
                                ev_phase  <= 1'b1;
                                seq_state <= SEQ_RUN;
                            end
                        end

                        default: begin
                            if (quiet && (ending || !plan_more)) begin
                                seq_state <= SEQ_IDLE;
                                plan_more <= 1'b0;
                                abandon   <= 1'b0;
                            end
                        end
                    endcase

                    // field setup for the line plan
                    if (seq_state == SEQ_SETUP) begin
                        interp    <= found[2] & loaded;
                        ypos      <= (start_f ^ sh_order[1]) ? {10'd0, sh_vstep} : 23'd0;
                        job_prime <= found[2] & loaded;
                        plan_line <= 9'd0;
                        plan_more <= 1'b1;
                        written_to <= 9'd0;
                        sof_due   <= 1'b1;
                        restart   <= 1'b0;
                    end

                    // line plan: window tops of both parities
                    case (job_state)
                        JOB_IDLE: begin
                            if (seq_state == SEQ_RUN && plan_more && !pend_valid && !ending && !skip_active)
                                job_state <= JOB_CALC;
                        end

                        JOB_CALC: begin
                            job_state <= JOB_ISSUE;
                        end

                        JOB_ISSUE: begin
                            job_state <= JOB_OFFER;
                        end

                        default: begin
                            if (job_valid == 4'd0) begin
                                job_state  <= JOB_IDLE;
                                pend_valid <= 1'b1;
                                pend_prime <= job_prime;
                                if (job_prime) begin
                                    job_prime <= 1'b0;
                                end else begin
                                    ypos      <= ypos + {9'd0, sh_vstep, 1'b0};
                                    plan_line <= plan_line + 9'd1;
                                    if (plan_line + 9'd1 >= sh_out_lines)
                                        plan_more <= 1'b0;
                                end
                            end
                        end
                    endcase

                    // fill jobs go out once per planned line
                    if (job_issue) begin
                        for (i = 0; i < 4; i = i + 1)
                            job_valid[i] <= ~black & (new_n[i] != 2'd0);
                    end

                    // coefficient fetch for the pending line
                    if (seq_state == SEQ_RUN && pend_valid && !pend_prime && !black && !ending && !skip_active &&
                        !cf_loaded && !cf_busy && !mult_pending) begin
                        cf_req_q   <= 1'b1;
                        cf_index_q <= {field_phase, pend_phase};
                        cf_busy    <= 1'b1;
                    end

                    // previous motion line, into the macro that the running pass does not read
                    if (seq_state == SEQ_RUN && pend_valid && !pend_prime && !black && !ending && !skip_active &&
                        need_motion && !mo_loaded && !mo_busy) begin
                        mo_req_q  <= 1'b1;
                        mo_line_q <= pend_line;
                        mo_busy   <= 1'b1;
                    end

                    // pass start
                    if (seq_state == SEQ_RUN && pend_valid && !pass_busy && !skip_active) begin
                        if (ending) begin
                            // data already fetched for a dropped line must leave the rings
                            pend_valid <= 1'b0;
                            if (pend_na != 2'd0 || pend_nb != 2'd0) begin
                                pass_start_q <= 1'b1;
                                pass_busy    <= 1'b1;
                                pass_prime_q <= 1'b1;
                                pass_black_q <= 1'b0;
                                pass_sof_q   <= 1'b0;
                                pass_mprev_q <= 1'b0;
                                pass_pixels_q <= sh_pixels;
                                pass_n_q     <= {pend_nb, pend_na, pend_nb, pend_na};
                            end
                        end else if (pend_prime || black || (cf_loaded && (!need_motion || mo_loaded))) begin
                            pend_valid    <= 1'b0;
                            pass_start_q  <= 1'b1;
                            pass_busy     <= 1'b1;
                            pass_prime_q  <= pend_prime;
                            pass_black_q  <= black;
                            pass_sof_q    <= ~pend_prime & (pend_line == 9'd0);
                            pass_mprev_q  <= ~pend_prime & ~black & need_motion;
                            pass_pixels_q <= sh_pixels;
                            pass_n_q      <= {pend_nb, pend_na, pend_nb, pend_na};
                            ev_prime      <= pend_prime & ~restart;
                            if (!pend_prime) begin
                                written_to <= pend_line + 9'd1;
                                sof_due    <= 1'b0;
                            end
                            if (!pend_prime && !black) begin
                                cf_loaded     <= 1'b0;
                                mo_loaded     <= 1'b0;
                                mult_pending  <= 1'b1;
                                mult_line     <= pend_line;
                                ev_two        <= (pend_na == 2'd2) | (pend_nb == 2'd2);
                                mo_wr_start_q <= (pend_line == 9'd0) | restart;
                                mo_start_line_q <= pend_line;
                                restart       <= 1'b0;
                            end
                        end
                    end

                    // skip: drop the pending line and unread jobs, end the pass, empty the rings, then step the plan
                    case (skip_state)
                        SKIP_IDLE: begin
                            if (skip_start) begin
                                skip_state <= SKIP_DRAIN;
                                skip_wait  <= 2'd3;
                                job_state  <= JOB_IDLE;
                                job_valid  <= 4'd0;
                                pend_valid <= 1'b0;
                                cf_loaded  <= 1'b0;
                                mo_loaded  <= 1'b0;
                                cf_stale   <= cf_busy & ~cf_done[c];
                                mo_stale   <= mo_busy & ~mo_done[c];
                            end
                        end

                        SKIP_DRAIN: begin
                            if (skip_wait != 2'd0) begin
                                skip_wait <= skip_wait - 2'd1;
                            end else if (!pass_busy && ring_clear[c] && (fj_ready[4 * c +: 4] == 4'hf) && rd_flowing) begin
                                skip_state <= ending ? SKIP_IDLE : SKIP_STEP;
                                due_seen   <= due;
                                lead       <= (lead_start[14] ? 15'd0 : lead_start) +
                                              (recent ? {1'b0, after_stall} : 15'd0);
                            end
                        end

                        default: begin
                            if (ending) begin
                                skip_state <= SKIP_IDLE;
                            end else if ({1'b0, plan_line} >= {1'b0, sh_out_lines}) begin
                                plan_more  <= 1'b0;
                                skip_state <= SKIP_IDLE;
                            end else if (plan_line < due_seen || lead < {1'b0, prime_time}) begin
                                plan_line <= plan_line + 9'd1;
                                ypos      <= ypos + {9'd0, sh_vstep, 1'b0};
                                if (plan_line >= due_seen)
                                    lead <= lead + {1'b0, line_period};
                            end else begin
                                skip_state   <= SKIP_IDLE;
                                job_prime    <= 1'b1;
                                restart      <= 1'b1;
                                skip_mark_q  <= 1'b1;
                                skip_lines_q <= plan_line - written_to;
                                skip_sof_q   <= sof_due;
                                sof_due      <= 1'b0;
                                written_to   <= plan_line;
                            end
                        end
                    endcase
                end
            end

            // status seen by cfg
            always @(posedge core_clk) begin
                if (!core_srst_n) begin
                    status_fields      <= 32'd0;
                    status_phase       <= 3'd0;
                    status_valid       <= 1'b0;
                    status_out_count   <= 8'd0;
                    status_in_count    <= 8'd0;
                    status_two_count   <= 16'd0;
                    status_prime_count <= 16'd0;
                end else begin
                    if (ev_out_start || start_merged)
                        status_out_count <= status_out_count + 8'd1;
                    if (alloc)
                        status_in_count <= status_in_count + 8'd1;
                    if (ev_setup) begin
                        status_fields <= {found[2]            ? slot_seq[set_slot[3]] : 8'd0,
                                          found >= 3'd3       ? slot_seq[set_slot[2]] : 8'd0,
                                          found >= 3'd2       ? slot_seq[set_slot[1]] : 8'd0,
                                          found != 3'd0       ? slot_seq[set_slot[0]] : 8'd0};
                        status_valid  <= set_valid;
                        status_phase  <= 3'd0;
                    end
                    if (ev_phase)
                        status_phase <= field_phase;
                    if (ev_two)
                        status_two_count <= status_two_count + 16'd1;
                    if (ev_prime)
                        status_prime_count <= status_prime_count + 16'd1;
                end
            end

            assign sh_pixels_w[c]    = sh_pixels;
            assign sh_in_lines_w[c]  = sh_in_lines;
            assign sh_fs_base_w[c]   = sh_fs_base;
            assign sh_mo_base_w[c]   = sh_mo_base;
            assign active_w[c]       = active;
            assign wr_slot_w[c]      = next_slot;
            assign mo_req_w[c]       = mo_req_q;
            assign mo_line_w[c]      = mo_line_q;
            assign mo_wr_start_w[c]  = mo_wr_start_q;
            assign cf_req_w[c]       = cf_req_q;
            assign cf_index_w[c]     = cf_index_q;
            assign pass_start_w[c]   = pass_start_q;
            assign pass_prime_w[c]   = pass_prime_q;
            assign pass_black_w[c]   = pass_black_q;
            assign pass_sof_w[c]     = pass_sof_q;
            assign start_f_w[c]      = start_f;
            assign start_waiting_w[c] = start_pending;
            assign pass_mprev_w[c]   = pass_mprev_q;
            assign pass_pixels_w[c]  = pass_pixels_q;
            assign pass_n_w[c]       = pass_n_q;
            assign pass_abort_w[c]   = abandon;
            assign field_status_w[c] = status_fields;
            assign phase_status_w[c] = {status_in_count, status_out_count, 3'b000, status_valid, 1'b0, status_phase};
            assign advance_w[c]      = {status_prime_count, status_two_count};
            assign incomplete_w[c]   = incomplete;
            assign skip_flush_w[c]   = (skip_state == SKIP_DRAIN);
            assign skip_mark_w[c]    = skip_mark_q;
            assign skip_lines_w[c]   = skip_lines_q;
            assign skip_sof_w[c]     = skip_sof_q;
            assign mo_start_line_w[c] = mo_start_line_q;

            genvar f;
            for (f = 0; f < 4; f = f + 1) begin : macro
                assign fj_valid_w[4 * c + f]  = job_valid[f];
                assign fj_slot_w[4 * c + f]   = set_slot[f];
                assign fj_n_w[4 * c + f]      = job_n[f];
                assign fj_line0_w[4 * c + f]  = job_line0[f];
                assign fj_line1_w[4 * c + f]  = job_line1[f];
                assign fj_line2_w[4 * c + f]  = job_line2[f];
                assign fj_chunks_w[4 * c + f] = chunks;
            end
        end
    endgenerate

    assign sh_line_pixels0    = sh_pixels_w[0];
    assign sh_line_pixels1    = sh_pixels_w[1];
    assign sh_in_lines0       = sh_in_lines_w[0];
    assign sh_in_lines1       = sh_in_lines_w[1];
    assign sh_fs_base0        = sh_fs_base_w[0];
    assign sh_fs_base1        = sh_fs_base_w[1];
    assign sh_mo_base0        = sh_mo_base_w[0];
    assign sh_mo_base1        = sh_mo_base_w[1];
    assign ch_active0         = active_w[0];
    assign ch_active1         = active_w[1];
    assign in_wr_slot0        = wr_slot_w[0];
    assign in_wr_slot1        = wr_slot_w[1];
    assign mo_rd_req0         = mo_req_w[0];
    assign mo_rd_req1         = mo_req_w[1];
    assign mo_rd_line0        = mo_line_w[0];
    assign mo_rd_line1        = mo_line_w[1];
    assign mo_wr_field_start0 = mo_wr_start_w[0];
    assign mo_wr_field_start1 = mo_wr_start_w[1];
    assign cf_req0            = cf_req_w[0];
    assign cf_req1            = cf_req_w[1];
    assign cf_index0          = cf_index_w[0];
    assign cf_index1          = cf_index_w[1];
    assign pass_start0        = pass_start_w[0];
    assign pass_start1        = pass_start_w[1];
    assign pass_prime0        = pass_prime_w[0];
    assign pass_prime1        = pass_prime_w[1];
    assign pass_black0        = pass_black_w[0];
    assign pass_black1        = pass_black_w[1];
    assign pass_sof0          = pass_sof_w[0];
    assign pass_sof1          = pass_sof_w[1];
    assign start_f0           = start_f_w[0];
    assign start_f1           = start_f_w[1];
    assign start_waiting0     = start_waiting_w[0];
    assign start_waiting1     = start_waiting_w[1];
    assign pass_mprev_en0     = pass_mprev_w[0];
    assign pass_mprev_en1     = pass_mprev_w[1];
    assign pass_pixels0       = pass_pixels_w[0];
    assign pass_pixels1       = pass_pixels_w[1];
    assign pass_n0            = pass_n_w[0];
    assign pass_n1            = pass_n_w[1];
    assign pass_abort0        = pass_abort_w[0];
    assign pass_abort1        = pass_abort_w[1];
    assign field_status0      = field_status_w[0];
    assign field_status1      = field_status_w[1];
    assign phase_status0      = phase_status_w[0];
    assign phase_status1      = phase_status_w[1];
    assign advance_count0     = advance_w[0];
    assign advance_count1     = advance_w[1];
    assign ev_incomplete0     = incomplete_w[0];
    assign ev_incomplete1     = incomplete_w[1];
    assign skip_flush0        = skip_flush_w[0];
    assign skip_flush1        = skip_flush_w[1];
    assign skip_mark0         = skip_mark_w[0];
    assign skip_mark1         = skip_mark_w[1];
    assign skip_lines0        = skip_lines_w[0];
    assign skip_lines1        = skip_lines_w[1];
    assign skip_sof0          = skip_sof_w[0];
    assign skip_sof1          = skip_sof_w[1];
    assign mo_wr_start_line0  = mo_start_line_w[0];
    assign mo_wr_start_line1  = mo_start_line_w[1];

    assign fj_valid0  = fj_valid_w[0];
    assign fj_valid1  = fj_valid_w[1];
    assign fj_valid2  = fj_valid_w[2];
    assign fj_valid3  = fj_valid_w[3];
    assign fj_valid4  = fj_valid_w[4];
    assign fj_valid5  = fj_valid_w[5];
    assign fj_valid6  = fj_valid_w[6];
    assign fj_valid7  = fj_valid_w[7];
    assign fj_slot0   = fj_slot_w[0];
    assign fj_slot1   = fj_slot_w[1];
    assign fj_slot2   = fj_slot_w[2];
    assign fj_slot3   = fj_slot_w[3];
    assign fj_slot4   = fj_slot_w[4];
    assign fj_slot5   = fj_slot_w[5];
    assign fj_slot6   = fj_slot_w[6];
    assign fj_slot7   = fj_slot_w[7];
    assign fj_n0      = fj_n_w[0];
    assign fj_n1      = fj_n_w[1];
    assign fj_n2      = fj_n_w[2];
    assign fj_n3      = fj_n_w[3];
    assign fj_n4      = fj_n_w[4];
    assign fj_n5      = fj_n_w[5];
    assign fj_n6      = fj_n_w[6];
    assign fj_n7      = fj_n_w[7];
    assign fj_line00  = fj_line0_w[0];
    assign fj_line01  = fj_line0_w[1];
    assign fj_line02  = fj_line0_w[2];
    assign fj_line03  = fj_line0_w[3];
    assign fj_line04  = fj_line0_w[4];
    assign fj_line05  = fj_line0_w[5];
    assign fj_line06  = fj_line0_w[6];
    assign fj_line07  = fj_line0_w[7];
    assign fj_line10  = fj_line1_w[0];
    assign fj_line11  = fj_line1_w[1];
    assign fj_line12  = fj_line1_w[2];
    assign fj_line13  = fj_line1_w[3];
    assign fj_line14  = fj_line1_w[4];
    assign fj_line15  = fj_line1_w[5];
    assign fj_line16  = fj_line1_w[6];
    assign fj_line17  = fj_line1_w[7];
    assign fj_line20  = fj_line2_w[0];
    assign fj_line21  = fj_line2_w[1];
    assign fj_line22  = fj_line2_w[2];
    assign fj_line23  = fj_line2_w[3];
    assign fj_line24  = fj_line2_w[4];
    assign fj_line25  = fj_line2_w[5];
    assign fj_line26  = fj_line2_w[6];
    assign fj_line27  = fj_line2_w[7];
    assign fj_chunks0 = fj_chunks_w[0];
    assign fj_chunks1 = fj_chunks_w[1];
    assign fj_chunks2 = fj_chunks_w[2];
    assign fj_chunks3 = fj_chunks_w[3];
    assign fj_chunks4 = fj_chunks_w[4];
    assign fj_chunks5 = fj_chunks_w[5];
    assign fj_chunks6 = fj_chunks_w[6];
    assign fj_chunks7 = fj_chunks_w[7];

endmodule
