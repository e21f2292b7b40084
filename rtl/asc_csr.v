module asc_csr (
    input             cfg_clk,
    input             cfg_rst_n,
    input             cfg_srst_n,
    input             core_clk,
    input             core_rst_n,
    input             core_srst_n,

    input      [11:0] csr_awaddr,
    input             csr_awvalid,
    output reg        csr_awready,
    input      [31:0] csr_wdata,
    input      [3:0]  csr_wstrb,
    input             csr_wvalid,
    output reg        csr_wready,
    output reg [1:0]  csr_bresp,
    output reg        csr_bvalid,
    input             csr_bready,
    input      [11:0] csr_araddr,
    input             csr_arvalid,
    output reg        csr_arready,
    output reg [31:0] csr_rdata,
    output reg [1:0]  csr_rresp,
    output reg        csr_rvalid,
    input             csr_rready,
    output reg        csr_irq,

    output     [1:0]  ch_enable,
    output     [9:0]  cm_line_pixels0,
    output     [8:0]  cm_in_lines0,
    output     [8:0]  cm_out_lines0,
    output     [12:0] cm_vstep0,
    output     [1:0]  cm_field_order0,
    output     [8:0]  cm_fs_base0,
    output     [13:0] cm_mo_base0,
    output     [10:0] cm_hblank0,
    output     [7:0]  cm_vblank00,
    output     [7:0]  cm_vblank10,
    output     [9:0]  cm_line_pixels1,
    output     [8:0]  cm_in_lines1,
    output     [8:0]  cm_out_lines1,
    output     [12:0] cm_vstep1,
    output     [1:0]  cm_field_order1,
    output     [8:0]  cm_fs_base1,
    output     [13:0] cm_mo_base1,
    output     [10:0] cm_hblank1,
    output     [7:0]  cm_vblank01,
    output     [7:0]  cm_vblank11,

    output reg        reg_commit0,
    output reg        reg_commit1,
    output reg        stage_we,
    output     [2:0]  stage_word,
    output     [31:0] stage_data,
    output reg        coef_commit,
    output     [6:0]  coef_set,
    output            coef_chroma,
    input             coef_commit_done,
    input      [255:0] stage_q,

    input      [31:0] field_status0,
    input      [31:0] field_status1,
    input      [23:0] phase_status0,
    input      [23:0] phase_status1,
    input      [31:0] advance_count0,
    input      [31:0] advance_count1,
    input             ev_incomplete0,
    input             ev_incomplete1,
    input             ev_line_err0,
    input             ev_line_err1,
    input             ev_fs_rd_err,
    input             ev_fs_wr_err,
    input      [31:0] ev_fs_err_addr,

    input             vin_prot_toggle0,
    input             vin_prot_toggle1,
    input             vin_ovf_toggle0,
    input             vin_ovf_toggle1,
    input             vout_uf_toggle0,
    input             vout_uf_toggle1
);

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [1:0] CMD_STAGE = 2'd0;
    localparam [1:0] CMD_COEF  = 2'd1;
    localparam [1:0] CMD_REG   = 2'd2;

    localparam [2:0] ST_IDLE   = 3'd0;
    localparam [2:0] ST_WRITE  = 3'd1;
    localparam [2:0] ST_ISSUE  = 3'd2;
    localparam [2:0] ST_WAIT   = 3'd3;
    localparam [2:0] ST_BRESP  = 3'd4;
    localparam [2:0] ST_READ   = 3'd5;
    localparam [2:0] ST_RRESP  = 3'd6;

    integer c;

    // core-side state that cfg reads
    reg         cmd_ack;
    reg  [5:0]  ev_pending;
    reg  [31:0] err_addr;
    wire        core_in_reset;

    assign core_in_reset = !core_srst_n;

    // write decode
    wire        write_full;
    wire        write_global;
    wire        write_channel;
    wire        write_channel_index;
    wire [3:0]  write_offset;
    wire        write_command;

    assign write_full = (csr_wstrb == 4'hf);
    assign write_global = (csr_awaddr[11:7] == 5'd0);
    assign write_channel = (csr_awaddr[11:7] == 5'd2);
    assign write_channel_index = csr_awaddr[6];
    assign write_offset = csr_awaddr[5:2];
    assign write_command = write_global
                        && ((csr_awaddr[6:2] == 5'h02) || (csr_awaddr[6:5] == 2'b10) || (csr_awaddr[6:2] == 5'h18));

    // transaction sequencer
    reg  [31:0] read_value;
    reg         read_core;
    wire        read_error;
    reg  [2:0]  state;
    reg         cmd_toggle;
    reg  [1:0]  cmd_kind;
    reg  [2:0]  cmd_word;
    reg  [31:0] cmd_data;
    wire        write_take;
    wire        register_write;
    wire        command_start;
    wire        command_issue;
    wire        command_fail;

    assign write_take = (state == ST_WRITE);
    assign register_write = write_take && write_full && !write_command;
    assign command_start = write_take && write_full && write_command && !core_in_reset;
    assign command_issue = (state == ST_ISSUE) && !core_in_reset && (cmd_ack == cmd_toggle);
    assign command_fail = ((state == ST_ISSUE) || (state == ST_WAIT)) && core_in_reset;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            state <= ST_IDLE;
            csr_awready <= 1'b0;
            csr_wready <= 1'b0;
            csr_bvalid <= 1'b0;
            csr_bresp <= RESP_OKAY;
            csr_arready <= 1'b0;
            csr_rvalid <= 1'b0;
            csr_rresp <= RESP_OKAY;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (csr_awvalid && csr_wvalid) begin
                        csr_awready <= 1'b1;
                        csr_wready <= 1'b1;
                        state <= ST_WRITE;
                    end else if (csr_arvalid) begin
                        csr_arready <= 1'b1;
                        state <= ST_READ;
                    end
                end
                ST_WRITE: begin
                    csr_awready <= 1'b0;
                    csr_wready <= 1'b0;
                    if (command_start) begin
                        state <= ST_ISSUE;
                    end else begin
                        csr_bvalid <= 1'b1;
                        csr_bresp <= (write_full && write_command) ? RESP_SLVERR : RESP_OKAY;
                        state <= ST_BRESP;
                    end
                end
                ST_ISSUE: begin
                    if (command_fail) begin
                        csr_bvalid <= 1'b1;
                        csr_bresp <= RESP_SLVERR;
                        state <= ST_BRESP;
                    end else if (command_issue) begin
                        state <= ST_WAIT;
                    end
                end
                ST_WAIT: begin
                    if (command_fail) begin
                        csr_bvalid <= 1'b1;
                        csr_bresp <= RESP_SLVERR;
                        state <= ST_BRESP;
                    end else if (cmd_ack == cmd_toggle) begin
                        csr_bvalid <= 1'b1;
                        csr_bresp <= RESP_OKAY;
                        state <= ST_BRESP;
                    end
                end
                ST_BRESP: begin
                    if (csr_bready) begin
                        csr_bvalid <= 1'b0;
                        state <= ST_IDLE;
                    end
                end
                ST_READ: begin
                    csr_arready <= 1'b0;
                    csr_rvalid <= 1'b1;
                    csr_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
                    state <= ST_RRESP;
                end
                ST_RRESP: begin
                    if (csr_rready) begin
                        csr_rvalid <= 1'b0;
                        state <= ST_IDLE;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // command registers, read by core
    always @(posedge cfg_clk) begin
        if (!cfg_srst_n) begin
            cmd_toggle <= 1'b0;
            cmd_kind <= CMD_STAGE;
            cmd_word <= 3'd0;
            cmd_data <= 32'd0;
        end else begin
            if (command_start) begin
                cmd_data <= csr_wdata;
                cmd_word <= csr_awaddr[4:2];
                if (csr_awaddr[6:5] == 2'b10) begin
                    cmd_kind <= CMD_STAGE;
                end else if (csr_awaddr[6:2] == 5'h18) begin
                    cmd_kind <= CMD_COEF;
                end else begin
                    cmd_kind <= CMD_REG;
                end
            end
            if (command_issue) begin
                cmd_toggle <= !cmd_toggle;
            end
        end
    end

    assign stage_word = cmd_word;
    assign stage_data = cmd_data;
    assign coef_set = cmd_data[6:0];
    assign coef_chroma = cmd_data[8];

    // global registers
    reg  [11:0] irq_status;
    reg  [11:0] irq_enable;
    reg  [15:0] underflow_count [0:1];
    reg  [15:0] prot_count [0:1];
    reg  [5:0]  ev_ack_toggle;
    reg         rearm_toggle;

    // channel enables, held in core
    reg  [1:0]  ctrl_enable;
    reg         ctrl_written;
    reg  [1:0]  core_enable;
    wire        ctrl_write;

    assign ctrl_write = register_write && write_global && (csr_awaddr[6:2] == 5'h01);

    always @(posedge cfg_clk) begin
        if (ctrl_write) begin
            ctrl_enable <= csr_wdata[1:0];
        end
    end

    always @(posedge cfg_clk) begin
        if (!cfg_srst_n) begin
            ctrl_written <= 1'b0;
        end else if (ctrl_write) begin
            ctrl_written <= 1'b1;
        end
    end

    // core keeps its enables while cfg is in reset and until CTRL is written again
    always @(posedge core_clk) begin
        if (!core_srst_n) begin
            core_enable <= 2'd0;
        end else if (cfg_srst_n && ctrl_written) begin
            core_enable <= ctrl_enable;
        end
    end

    assign ch_enable = core_enable;

    // events from the video domains
    wire [5:0]  video_event_seen;
    reg  [5:0]  video_event_last;
    wire [5:0]  video_event;

    asc_sync #(
        .WIDTH (6)
    ) u_event_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     ({vout_uf_toggle1, vout_uf_toggle0, vin_ovf_toggle1, vin_ovf_toggle0, vin_prot_toggle1, vin_prot_toggle0}),
        .q     (video_event_seen)
    );

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            video_event_last <= 6'd0;
        end else begin
            video_event_last <= video_event_seen;
        end
    end

    assign video_event = video_event_seen ^ video_event_last;

    // interrupt status
    wire [11:0] irq_set;
    wire [11:0] irq_clear;
    wire [11:0] irq_status_next;
    wire        irq_status_write;

    assign irq_set = {ev_pending[5], ev_pending[4], video_event[3], video_event[2],
                      video_event[1], video_event[0], ev_pending[3], ev_pending[2],
                      video_event[5], video_event[4], ev_pending[1], ev_pending[0]};
    assign irq_status_write = register_write && write_global && (csr_awaddr[6:2] == 5'h04);
    assign irq_clear = irq_status_write ? csr_wdata[11:0] : 12'd0;
    assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            irq_status <= 12'd0;
            irq_enable <= 12'd0;
            csr_irq <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            if (register_write && write_global && (csr_awaddr[6:2] == 5'h05)) begin
                irq_enable <= csr_wdata[11:0];
            end
            csr_irq <= |(irq_status & irq_enable);
        end
    end

    // every core event seen is acknowledged at once, core keeps it until then
    always @(posedge cfg_clk) begin
        if (!cfg_srst_n) begin
            ev_ack_toggle <= 6'd0;
            rearm_toggle <= 1'b0;
        end else begin
            ev_ack_toggle <= ev_ack_toggle ^ ev_pending;
            if (irq_status_write && (csr_wdata[5:4] != 2'b00) && (irq_status_next[5:4] == 2'b00)) begin
                rearm_toggle <= !rearm_toggle;
            end
        end
    end

    // counters, a write clears
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            for (c = 0; c < 2; c = c + 1) begin
                underflow_count[c] <= 16'd0;
                prot_count[c] <= 16'd0;
            end
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                if (register_write && write_global && (csr_awaddr[6:2] == {4'h4, c[0]})) begin
                    underflow_count[c] <= {15'd0, video_event[4 + c]};
                end else if (video_event[4 + c] && (underflow_count[c] != 16'hffff)) begin
                    underflow_count[c] <= underflow_count[c] + 16'd1;
                end
                if (register_write && write_global && (csr_awaddr[6:2] == {4'h5, c[0]})) begin
                    prot_count[c] <= {15'd0, video_event[c]};
                end else if (video_event[c] && (prot_count[c] != 16'hffff)) begin
                    prot_count[c] <= prot_count[c] + 16'd1;
                end
            end
        end
    end

    // channel registers
    reg  [9:0]  line_pixels [0:1];
    reg  [8:0]  in_lines [0:1];
    reg  [8:0]  out_lines [0:1];
    reg  [12:0] vstep [0:1];
    reg  [1:0]  field_order [0:1];
    reg  [8:0]  fs_base [0:1];
    reg  [13:0] mo_base [0:1];
    reg  [10:0] hblank [0:1];
    reg  [7:0]  vblank0 [0:1];
    reg  [7:0]  vblank1 [0:1];

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            for (c = 0; c < 2; c = c + 1) begin
                line_pixels[c] <= 10'd720;
                in_lines[c] <= 9'd288;
                out_lines[c] <= 9'd243;
                vstep[c] <= 13'h1301;
                field_order[c] <= 2'd0;
                fs_base[c] <= 9'd0;
                mo_base[c] <= 14'd0;
                hblank[c] <= 11'd268;
                vblank0[c] <= 8'd19;
                vblank1[c] <= 8'd20;
            end
        end else if (register_write && write_channel) begin
            case (write_offset)
                4'h0: line_pixels[write_channel_index] <= csr_wdata[9:0];
                4'h1: in_lines[write_channel_index] <= csr_wdata[8:0];
                4'h2: out_lines[write_channel_index] <= csr_wdata[8:0];
                4'h3: vstep[write_channel_index] <= csr_wdata[12:0];
                4'h4: field_order[write_channel_index] <= csr_wdata[1:0];
                4'h5: fs_base[write_channel_index] <= csr_wdata[31:23];
                4'h6: mo_base[write_channel_index] <= csr_wdata[31:18];
                4'h7: hblank[write_channel_index] <= csr_wdata[10:0];
                4'h8: vblank0[write_channel_index] <= csr_wdata[7:0];
                4'h9: vblank1[write_channel_index] <= csr_wdata[7:0];
                default: begin
                end
            endcase
        end
    end

    // committed copies, read by core and the formatters
    reg  [9:0]  cm_line_pixels [0:1];
    reg  [8:0]  cm_in_lines [0:1];
    reg  [8:0]  cm_out_lines [0:1];
    reg  [12:0] cm_vstep [0:1];
    reg  [1:0]  cm_field_order [0:1];
    reg  [8:0]  cm_fs_base [0:1];
    reg  [13:0] cm_mo_base [0:1];
    reg  [10:0] cm_hblank [0:1];
    reg  [7:0]  cm_vblank0 [0:1];
    reg  [7:0]  cm_vblank1 [0:1];

    // a cfg reset clears only the copy of a channel that core holds disabled, because a running
    // channel's formatter and next shadow load take their raster from it
    always @(posedge cfg_clk) begin
        for (c = 0; c < 2; c = c + 1) begin
            if (!cfg_srst_n) begin
                if (!core_enable[c]) begin
                    cm_line_pixels[c] <= 10'd720;
                    cm_in_lines[c] <= 9'd288;
                    cm_out_lines[c] <= 9'd243;
                    cm_vstep[c] <= 13'h1301;
                    cm_field_order[c] <= 2'd0;
                    cm_fs_base[c] <= 9'd0;
                    cm_mo_base[c] <= 14'd0;
                    cm_hblank[c] <= 11'd268;
                    cm_vblank0[c] <= 8'd19;
                    cm_vblank1[c] <= 8'd20;
                end
            end else if (command_issue && (cmd_kind == CMD_REG) && cmd_data[c]) begin
                cm_line_pixels[c] <= line_pixels[c];
                cm_in_lines[c] <= in_lines[c];
                cm_out_lines[c] <= out_lines[c];
                cm_vstep[c] <= vstep[c];
                cm_field_order[c] <= field_order[c];
                cm_fs_base[c] <= fs_base[c];
                cm_mo_base[c] <= mo_base[c];
                cm_hblank[c] <= hblank[c];
                cm_vblank0[c] <= vblank0[c];
                cm_vblank1[c] <= vblank1[c];
            end
        end
    end

    assign cm_line_pixels0 = cm_line_pixels[0];
    assign cm_in_lines0 = cm_in_lines[0];
    assign cm_out_lines0 = cm_out_lines[0];
    assign cm_vstep0 = cm_vstep[0];
    assign cm_field_order0 = cm_field_order[0];
    assign cm_fs_base0 = cm_fs_base[0];
    assign cm_mo_base0 = cm_mo_base[0];
    assign cm_hblank0 = cm_hblank[0];
    assign cm_vblank00 = cm_vblank0[0];
    assign cm_vblank10 = cm_vblank1[0];
    assign cm_line_pixels1 = cm_line_pixels[1];
    assign cm_in_lines1 = cm_in_lines[1];
    assign cm_out_lines1 = cm_out_lines[1];
    assign cm_vstep1 = cm_vstep[1];
    assign cm_field_order1 = cm_field_order[1];
    assign cm_fs_base1 = cm_fs_base[1];
    assign cm_mo_base1 = cm_mo_base[1];
    assign cm_hblank1 = cm_hblank[1];
    assign cm_vblank01 = cm_vblank0[1];
    assign cm_vblank11 = cm_vblank1[1];

    // read data
    wire [4:0]  read_word;
    wire        read_channel_index;

    assign read_word = csr_araddr[6:2];
    assign read_channel_index = csr_araddr[6];
    assign read_error = read_core && core_in_reset;

    always @(*) begin
        read_value = 32'd0;
        read_core = 1'b0;
        if (csr_araddr[11:7] == 5'd0) begin
            case (read_word)
                5'h00: read_value = 32'h41534301;
                5'h01: read_value = {30'd0, core_enable};
                5'h03: read_value = {30'd0, core_in_reset, (cmd_toggle != cmd_ack)};
                5'h04: read_value = {20'd0, irq_status};
                5'h05: read_value = {20'd0, irq_enable};
                5'h06: begin
                    read_value = err_addr;
                    read_core = 1'b1;
                end
                5'h08: read_value = {16'd0, underflow_count[0]};
                5'h09: read_value = {16'd0, underflow_count[1]};
                5'h0a: read_value = {16'd0, prot_count[0]};
                5'h0b: read_value = {16'd0, prot_count[1]};
                5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17: begin
                    read_value = stage_q[32 * read_word[2:0] +: 32];
                    read_core = 1'b1;
                end
                default: begin
                end
            endcase
        end else if (csr_araddr[11:7] == 5'd2) begin
            case (csr_araddr[5:2])
                4'h0: read_value = {22'd0, line_pixels[read_channel_index]};
                4'h1: read_value = {23'd0, in_lines[read_channel_index]};
                4'h2: read_value = {23'd0, out_lines[read_channel_index]};
                4'h3: read_value = {19'd0, vstep[read_channel_index]};
                4'h4: read_value = {30'd0, field_order[read_channel_index]};
                4'h5: read_value = {fs_base[read_channel_index], 23'd0};
                4'h6: read_value = {mo_base[read_channel_index], 18'd0};
                4'h7: read_value = {21'd0, hblank[read_channel_index]};
                4'h8: read_value = {24'd0, vblank0[read_channel_index]};
                4'h9: read_value = {24'd0, vblank1[read_channel_index]};
                4'ha: begin
                    read_value = read_channel_index ? field_status1 : field_status0;
                    read_core = 1'b1;
                end
                4'hb: begin
                    read_value = {8'd0, read_channel_index ? phase_status1 : phase_status0};
                    read_core = 1'b1;
                end
                4'hc: begin
                    read_value = read_channel_index ? advance_count1 : advance_count0;
                    read_core = 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            csr_rdata <= 32'd0;
        end else if (state == ST_READ) begin
            csr_rdata <= read_error ? 32'd0 : read_value;
        end
    end

    // core side: a toggle change is acted on once, never while either domain is in reset or in the cycle after
    reg         core_srst_last;
    reg         cfg_srst_last;
    reg         cmd_seen;
    reg         commit_wait;
    reg  [5:0]  ev_ack_seen;
    reg         rearm_seen;
    reg         err_armed;
    wire        hold;
    wire        act;
    wire [5:0]  ev_in;
    wire [5:0]  ev_ack;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_srst_last <= 1'b0;
            cfg_srst_last <= 1'b0;
        end else begin
            core_srst_last <= core_srst_n;
            cfg_srst_last <= cfg_srst_n;
        end
    end

    assign hold = !core_srst_n || !core_srst_last || !cfg_srst_n || !cfg_srst_last;
    assign act = !hold && !commit_wait && (cmd_toggle != cmd_seen);

    always @(posedge core_clk) begin
        if (hold || act) begin
            cmd_seen <= cmd_toggle;
        end
        if (commit_wait && coef_commit_done) begin
            cmd_ack <= cmd_seen;
        end else if ((hold && !commit_wait) || (act && (cmd_kind != CMD_COEF))) begin
            cmd_ack <= cmd_toggle;
        end
    end

    always @(posedge core_clk) begin
        if (!core_srst_n) begin
            commit_wait <= 1'b0;
            stage_we <= 1'b0;
            coef_commit <= 1'b0;
            reg_commit0 <= 1'b0;
            reg_commit1 <= 1'b0;
        end else begin
            if (act && (cmd_kind == CMD_COEF)) begin
                commit_wait <= 1'b1;
            end else if (coef_commit_done) begin
                commit_wait <= 1'b0;
            end
            stage_we <= act && (cmd_kind == CMD_STAGE);
            coef_commit <= act && (cmd_kind == CMD_COEF);
            reg_commit0 <= act && (cmd_kind == CMD_REG) && cmd_data[0];
            reg_commit1 <= act && (cmd_kind == CMD_REG) && cmd_data[1];
        end
    end

    // sticky core events, an event in the cycle of its acknowledge stays set
    assign ev_in = {ev_line_err1, ev_line_err0, ev_fs_wr_err, ev_fs_rd_err, ev_incomplete1, ev_incomplete0};
    assign ev_ack = hold ? 6'd0 : (ev_ack_toggle ^ ev_ack_seen);

    always @(posedge core_clk) begin
        ev_ack_seen <= ev_ack_toggle;
        if (!core_srst_n) begin
            ev_pending <= 6'd0;
        end else begin
            ev_pending <= (ev_pending & ~ev_ack) | ev_in;
        end
    end

    // first field-store error address
    always @(posedge core_clk) begin
        rearm_seen <= rearm_toggle;
        if (!core_srst_n) begin
            err_armed <= 1'b1;
            err_addr <= 32'd0;
        end else if ((ev_fs_rd_err || ev_fs_wr_err) && err_armed) begin
            err_armed <= 1'b0;
            err_addr <= ev_fs_err_addr;
        end else if (hold || (rearm_toggle != rearm_seen)) begin
            err_armed <= 1'b1;
        end
    end

endmodule
