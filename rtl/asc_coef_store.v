module asc_coef_store (
    input            core_clk,
    input            core_rst_n,
    input            core_srst_n,
    input            scan_en,

    input            stage_we,
    input  [2:0]     stage_word,
    input  [31:0]    stage_data,
    output [255:0]   stage_q,

    input            coef_commit,
    input  [6:0]     coef_set,
    input            coef_chroma,
    output reg       coef_commit_done,

    input            cf_req0,
    input  [6:0]     cf_index0,
    output           cf_done0,
    input            cf_req1,
    input  [6:0]     cf_index1,
    output           cf_done1,

    output [179:0]   coef_y0,
    output [179:0]   coef_c0,
    output [179:0]   coef_y1,
    output [179:0]   coef_c1
);

    genvar w;
    genvar c;

    // sequencer state, one-hot by word, and the flops on the macro pins
    reg  [3:0] commit_word;
    reg  [3:0] fetch_word;
    reg        write_q;
    reg        read_q;
    reg        enable_y_q;
    reg        enable_c_q;
    reg  [8:0] address_q;
    reg [63:0] data_q;
    reg        fetch_channel;

    reg        commit_pending;
    reg  [6:0] commit_set_q;
    reg        commit_chroma_q;
    reg  [1:0] fetch_pending;
    reg  [6:0] fetch_index0;
    reg  [6:0] fetch_index1;

    // a commit that has written its first word runs to its fourth before a reset is taken
    wire commit_continues = |commit_word[2:0];
    wire sequencer_reset = ~core_srst_n & ~commit_continues;

    // staging register
    wire [31:0] stage_next = sequencer_reset ? 32'd0 : stage_data;

    generate
        for (w = 0; w < 8; w = w + 1) begin : stage
            wire       gclk;
            reg [31:0] q;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (sequencer_reset | (stage_we & (stage_word == w))),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk)
                q <= stage_next;

            assign stage_q[32*w +: 32] = q;
        end
    endgenerate

    // arbitration: a waiting commit goes first, then channel 0
    wire       free_next = ~commit_continues & ~(|fetch_word[2:0]);
    wire       start_commit = free_next & commit_pending & core_srst_n;
    wire       start_fetch = free_next & ~commit_pending & (|fetch_pending) & core_srst_n;
    wire [3:0] commit_next = {commit_word[2:0], start_commit};
    wire [3:0] fetch_next = {fetch_word[2:0], start_fetch};
    wire [3:0] word_next = commit_next | fetch_next;
    wire [1:0] word_index = {word_next[3] | word_next[2], word_next[3] | word_next[1]};
    wire       write_next = |commit_next;
    wire       read_next = |fetch_next;
    wire       fetch_channel_next = start_fetch ? ~fetch_pending[0] : fetch_channel;
    wire [6:0] fetch_index_next = fetch_channel_next ? fetch_index1 : fetch_index0;

    // no reset on the commit shift register, which drains by itself within four cycles
    always @(posedge core_clk) begin
        commit_word <= commit_next;
        coef_commit_done <= commit_word[3];
        if (coef_commit) begin
            commit_set_q <= coef_set;
            commit_chroma_q <= coef_chroma;
        end
    end

    always @(posedge core_clk) begin
        if (sequencer_reset) begin
            fetch_word <= 4'd0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            enable_y_q <= 1'b0;
            enable_c_q <= 1'b0;
            address_q <= 9'd0;
            data_q <= 64'd0;
            commit_pending <= 1'b0;
            fetch_channel <= 1'b0;
        end else begin
            fetch_word <= fetch_next;
            write_q <= write_next;
            read_q <= read_next;
            enable_y_q <= read_next | (write_next & ~commit_chroma_q);
            enable_c_q <= read_next | (write_next & commit_chroma_q);
            address_q <= {write_next ? commit_set_q : fetch_index_next, word_index};
            data_q <= stage_q[64*word_index +: 64];
            commit_pending <= coef_commit | (commit_pending & ~start_commit);
            fetch_channel <= fetch_channel_next;
        end
    end

    always @(posedge core_clk) begin
        if (cf_req0)
            fetch_index0 <= cf_index0;
        if (cf_req1)
            fetch_index1 <= cf_index1;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fetch_pending <= 2'b00;
        end else begin
            fetch_pending[0] <= cf_req0 | (fetch_pending[0] & ~(start_fetch & ~fetch_channel_next));
            fetch_pending[1] <= cf_req1 | (fetch_pending[1] & ~(start_fetch & fetch_channel_next));
        end
    end

    // coefficient macros
    wire [63:0] dout_y;
    wire [63:0] dout_c;

    asc_sram_512x64 u_coef_y (
        .clk  (core_clk),
        .men  (enable_y_q),
        .wen  (write_q),
        .ren  (read_q),
        .addr (address_q),
        .din  (data_q),
        .dout (dout_y)
    );

    asc_sram_512x64 u_coef_c (
        .clk  (core_clk),
        .men  (enable_c_q),
        .wen  (write_q),
        .ren  (read_q),
        .addr (address_q),
        .din  (data_q),
        .dout (dout_c)
    );

    // read data of a word arrives in the cycle after its read
    reg  [3:0] capture_word;
    reg        capture_channel;
    reg  [1:0] fetch_done;

    always @(posedge core_clk) begin
        capture_channel <= fetch_channel;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_word <= 4'd0;
            fetch_done <= 2'b00;
        end else begin
            capture_word <= fetch_word;
            fetch_done[0] <= capture_word[3] & ~capture_channel;
            fetch_done[1] <= capture_word[3] & capture_channel;
        end
    end

    assign cf_done0 = fetch_done[0];
    assign cf_done1 = fetch_done[1];

    // coefficient registers, loaded straight from the macro outputs; word 3 holds no tap
    wire [359:0] coef_y;
    wire [359:0] coef_c;

    generate
        for (c = 0; c < 2; c = c + 1) begin : channel
            for (w = 0; w < 3; w = w + 1) begin : word_register
                localparam BITS = (w == 2) ? 52 : 64;
                wire            gclk;
                reg  [BITS-1:0] y;
                reg  [BITS-1:0] chroma;

                asc_clock_gate u_gate (
                    .clk     (core_clk),
                    .enable  (capture_word[w] & (capture_channel == c)),
                    .scan_en (scan_en),
                    .gclk    (gclk)
                );

                always @(posedge gclk) begin
                    y <= dout_y[BITS-1:0];
                    chroma <= dout_c[BITS-1:0];
                end

                assign coef_y[180*c + 64*w +: BITS] = y;
                assign coef_c[180*c + 64*w +: BITS] = chroma;
            end
        end
    endgenerate

    assign coef_y0 = coef_y[179:0];
    assign coef_y1 = coef_y[359:180];
    assign coef_c0 = coef_c[179:0];
    assign coef_c1 = coef_c[359:180];

endmodule
