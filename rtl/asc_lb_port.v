module asc_lb_port #(
    parameter CHANNEL = 0,
    parameter FIELD   = 0
) (
    input             core_clk,
    input             core_rst_n,
    input             core_srst_n,
    input             scan_en,

    input             start,
    input      [1:0]  start_n,
    input             start_mprev,
    input             go,
    input      [9:0]  pixel,
    input      [1:0]  phase,
    input             open_group,
    input             open_motion,
    output reg        fill_ready,
    output            motion_ready,

    input             ring_reserve,
    output reg        ring_room,
    input             flush,
    output            ring_clear,

    input             head_mine,
    input             head_motion,
    input      [5:0]  head_index,
    input             over_half,
    input      [63:0] write_data,
    output            write_take,

    output reg [59:0] col_data,
    output     [3:0]  col_mprev
);

    localparam MOTION = (FIELD < 2);

    // ring offset to word address, ring at 720..975
    function [9:0] ring_word;
        input [7:0] offset;
        begin
            ring_word = {6'd45 + {2'b00, offset[7:4]}, offset[3:0]};
        end
    endfunction

    // motion word index to word address, motion line at 976..1023
    function [9:0] motion_word;
        input [5:0] index;
        begin
            motion_word = {6'd61 + {4'b0000, index[5:4]}, index[3:0]};
        end
    endfunction

    reg  [1:0]  n;

    reg         fetch_open;
    reg  [1:0]  fetch_line;
    reg  [3:0]  group;
    reg  [4:0]  chunk_base;
    reg  [8:0]  write_ptr;
    reg  [8:0]  ring_used;

    reg         mem_en;
    reg         mem_wr;
    reg         mem_rd;
    reg         mem_wb;
    reg  [9:0]  mem_addr;
    wire [63:0] mem_din;
    wire [63:0] mem_dout;
    reg  [63:0] rd_data;

    reg         op_pass;
    reg         op_ring;
    reg  [1:0]  op_line;
    reg         pass_d1;
    reg         ring_d1;
    reg  [1:0]  line_d1;
    reg         pass_d2;
    reg         ring_d2;
    reg  [1:0]  line_d2;

    wire [179:0] hold;
    wire [2:0]   hold_load;
    wire         last_clk;
    reg  [59:0]  last_pairs;
    wire [59:0]  fresh;
    reg  [59:0]  inserted;

    wire        motion_want;
    wire [5:0]  motion_count;

    // ring read position
    // Chunks start on 16-word boundaries, also after a flush, which waits until every reserved chunk has
    // landed. chunk_base keeps only the chunk number, and landed compares chunks because written never
    // passes ring_used.
    wire [8:0] written = {write_ptr[8:4] - chunk_base, write_ptr[3:0]};
    wire [5:0] chunk_offset = {fetch_line, group};
    wire       word_written = written > {3'b000, chunk_offset};
    wire [7:0] read_offset = {chunk_base[3:0] + {2'b00, fetch_line}, group};
    wire       ring_want = fetch_open && word_written && !flush;
    wire       landed = (written[8:4] == ring_used[8:4]);
    wire       chunk_end = (group == 4'd15);
    wire       group_end = (fetch_line == n - 2'd1);

    // slot arbitration
    wire wb_next     = pass_d1 && (n != 2'd0);
    wire slot_free   = !wb_next && !go;
    wire write_first = over_half && head_mine;
    wire take_write  = slot_free && head_mine && (write_first || !(motion_want || ring_want));
    wire take_motion = slot_free && motion_want && !write_first;
    wire take_ring   = slot_free && ring_want && !motion_want && !write_first;
    wire access      = wb_next || go || take_write || take_motion || take_ring;

    assign write_take = take_write;

    reg [9:0] addr_next;
    always @* begin
        if (wb_next || go)
            addr_next = pixel;
        else if (take_write && head_motion)
            addr_next = motion_word(head_index);
        else if (take_write)
            addr_next = ring_word(write_ptr[7:0]);
        else if (take_motion)
            addr_next = motion_word(motion_count);
        else
            addr_next = ring_word(read_offset);
    end

    // Enables take the synchronous reset only, so that a reset never cuts a write short.
    always @(posedge core_clk) begin
        if (!core_srst_n) begin
            mem_en <= 1'b0;
            mem_wr <= 1'b0;
            mem_rd <= 1'b0;
            mem_wb <= 1'b0;
        end else begin
            mem_en <= access;
            mem_wr <= wb_next || take_write;
            mem_rd <= go || take_motion || take_ring;
            mem_wb <= wb_next;
        end
    end

    always @(posedge core_clk) begin
        if (access)
            mem_addr <= addr_next;
    end

    // write-back is a one-cycle path from the read-data register through the insert
    assign mem_din = mem_wb ? {4'b0000, inserted} : write_data;

    generate
        case (4 * CHANNEL + FIELD)
            0: begin : g_macro
                asc_sram_1024x64 u_lb_c0_f0 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
            1: begin : g_macro
                asc_sram_1024x64 u_lb_c0_f1 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
            2: begin : g_macro
                asc_sram_1024x64 u_lb_c0_f2 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
            3: begin : g_macro
                asc_sram_1024x64 u_lb_c0_f3 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
            4: begin : g_macro
                asc_sram_1024x64 u_lb_c1_f0 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
            5: begin : g_macro
                asc_sram_1024x64 u_lb_c1_f1 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
            6: begin : g_macro
                asc_sram_1024x64 u_lb_c1_f2 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
            default: begin : g_macro
                asc_sram_1024x64 u_lb_c1_f3 (.clk(core_clk), .men(mem_en), .wen(mem_wr), .ren(mem_rd), .addr(mem_addr), .din(mem_din), .dout(mem_dout));
            end
        endcase
    endgenerate

    // read data straight from the macro pins
    always @(posedge core_clk) begin
        rd_data <= mem_dout;
    end

    // access pipeline
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            op_pass   <= 1'b0;
            op_ring   <= 1'b0;
            op_line   <= 2'd0;
            pass_d1   <= 1'b0;
            ring_d1   <= 1'b0;
            line_d1   <= 2'd0;
            pass_d2   <= 1'b0;
            ring_d2   <= 1'b0;
            line_d2   <= 2'd0;
        end else begin
            op_pass   <= go;
            op_ring   <= take_ring;
            op_line   <= fetch_line;
            pass_d1   <= op_pass;
            ring_d1   <= op_ring;
            line_d1   <= op_line;
            pass_d2   <= pass_d1;
            ring_d2   <= ring_d1;
            line_d2   <= line_d1;
        end
    end

    // fill pairs
    assign hold_load[0] = ring_d2 && (line_d2 == 2'd0);
    assign hold_load[1] = ring_d2 && (line_d2 == 2'd1);
    assign hold_load[2] = ring_d2 && line_d2[1];

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : g_hold
            wire       gclk;
            reg [59:0] pairs;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (hold_load[j]),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                pairs <= rd_data[59:0];
            end

            assign hold[60*j+59:60*j] = pairs;
        end
    endgenerate

    // pair 2 is kept apart so that the next group can be fetched during the third pixel
    asc_clock_gate u_last_gate (
        .clk     (core_clk),
        .enable  (pass_d2 && phase == 2'd1),
        .scan_en (scan_en),
        .gclk    (last_clk)
    );

    always @(posedge last_clk) begin
        last_pairs <= {hold[179:160], hold[119:100], hold[59:40]};
    end

    generate
        for (j = 0; j < 3; j = j + 1) begin : g_fresh
            assign fresh[20*j+19:20*j] = (phase == 2'd0) ? hold[60*j+19:60*j] :
                                         (phase == 2'd1) ? hold[60*j+39:60*j+20] :
                                         last_pairs[20*j+19:20*j];
        end
    endgenerate

    // line insert
    always @* begin
        case (n)
            2'd0: inserted = rd_data[59:0];
            2'd1: inserted = {fresh[19:0], rd_data[59:20]};
            2'd2: inserted = {fresh[39:0], rd_data[59:40]};
            default: inserted = fresh;
        endcase
    end

    // loaded every cycle, so the column holds only in the cycle after its insert
    always @(posedge core_clk) begin
        col_data <= inserted;
    end

    // ring fetch
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            n          <= 2'd0;
            fetch_open <= 1'b0;
            fetch_line <= 2'd0;
            group      <= 4'd0;
            chunk_base <= 5'd0;
            fill_ready <= 1'b0;
        end else begin
            if (start) begin
                n          <= start_n;
                fetch_open <= (start_n != 2'd0);
                fill_ready <= (start_n == 2'd0);
            end else if (take_ring) begin
                if (group_end) begin
                    fetch_open <= 1'b0;
                    fetch_line <= 2'd0;
                    fill_ready <= 1'b1;
                    group      <= group + 4'd1;
                    if (chunk_end)
                        chunk_base <= chunk_base + {3'b000, n};
                end else begin
                    fetch_line <= fetch_line + 2'd1;
                end
            end else if (go && n != 2'd0) begin
                if (phase == 2'd0)
                    fill_ready <= 1'b0;
                if (open_group)
                    fetch_open <= 1'b1;
            end

            // a skip empties the ring once every reserved word has landed
            if (flush && landed) begin
                fetch_open <= 1'b0;
                fetch_line <= 2'd0;
                group      <= 4'd0;
                chunk_base <= write_ptr[8:4];
            end
        end
    end

    // ring room
    wire       ring_free = take_ring && group_end && chunk_end;
    wire [8:0] used_next = ring_used + (ring_reserve ? 9'd16 : 9'd0) - (ring_free ? {3'b000, n, 4'b0000} : 9'd0);

    assign ring_clear = (ring_used == 9'd0);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ring_used <= 9'd0;
            ring_room <= 1'b0;
            write_ptr <= 9'd0;
        end else begin
            ring_used <= (flush && landed) ? (ring_reserve ? 9'd16 : 9'd0) : used_next;
            ring_room <= (used_next <= 9'd240);
            if (take_write && !head_motion)
                write_ptr <= write_ptr + 9'd1;
            assert (!(ring_reserve && ring_used > 9'd240));
            assert (!(take_write && !head_motion && written >= ring_used));
            assert (!(flush && landed && written != ring_used));
        end
    end

    generate
        if (MOTION) begin : g_motion
            reg         open;
            reg         ready;
            reg  [5:0]  count;
            reg         enable;
            reg         read_op;
            reg         read_d1;
            reg         read_d2;
            wire        words_clk;
            reg  [63:0] words;
            reg  [3:0]  value;

            assign motion_want  = open;
            assign motion_count = count;
            assign motion_ready = ready;
            assign col_mprev    = value;

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    open    <= 1'b0;
                    ready   <= 1'b1;
                    count   <= 6'd0;
                    enable  <= 1'b0;
                    read_op <= 1'b0;
                    read_d1 <= 1'b0;
                    read_d2 <= 1'b0;
                end else begin
                    read_op <= take_motion;
                    read_d1 <= read_op;
                    read_d2 <= read_d1;
                    if (start) begin
                        enable <= start_mprev;
                        open   <= start_mprev;
                        ready  <= !start_mprev;
                        count  <= 6'd0;
                    end else if (take_motion) begin
                        open  <= 1'b0;
                        ready <= 1'b1;
                        count <= count + 6'd1;
                    end else if (go && enable) begin
                        if (pixel[3:0] == 4'd0)
                            ready <= 1'b0;
                        if (open_motion)
                            open <= 1'b1;
                    end
                end
            end

            asc_clock_gate u_words_gate (
                .clk     (core_clk),
                .enable  (read_d2),
                .scan_en (scan_en),
                .gclk    (words_clk)
            );

            always @(posedge words_clk) begin
                words <= rd_data;
            end

            always @(posedge core_clk) begin
                value <= enable ? words[4*pixel[3:0]+:4] : 4'd0;
            end
        end else begin : g_no_motion
            assign motion_want  = 1'b0;
            assign motion_count = 6'd0;
            assign motion_ready = 1'b1;
            assign col_mprev    = 4'd0;
        end
    endgenerate

endmodule
