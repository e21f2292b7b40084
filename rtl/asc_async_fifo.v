module asc_async_fifo #(
    parameter WIDTH     = 24,
    parameter ADDR_BITS = 4
) (
    input                  test_mode,
    input                  scan_en,

    input                  wr_clk,
    input                  wr_rst_n,
    input                  wr_en,
    input  [WIDTH-1:0]     wr_data,
    output                 wr_full,
    output [ADDR_BITS:0]   wr_free,
    output                 wr_flush,

    input                  rd_clk,
    input                  rd_rst_n,
    input                  rd_en,
    output [WIDTH-1:0]     rd_data,
    output                 rd_empty
);

    localparam [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

    function [ADDR_BITS:0] gray_to_binary;
        input [ADDR_BITS:0] gray;
        integer i;
        begin
            gray_to_binary[ADDR_BITS] = gray[ADDR_BITS];
            for (i = ADDR_BITS - 1; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    // either reset clears both sides at once, each side leaves it on its own clock
    wire both_rst_n;
    wire wr_side_rst_n;
    wire rd_side_rst_n;

    assign both_rst_n = wr_rst_n & rd_rst_n;

    asc_reset_sync u_wr_rst (
        .clk       (wr_clk),
        .rst_in_n  (both_rst_n),
        .test_mode (test_mode),
        .rst_n     (wr_side_rst_n),
        .srst_n    ()
    );

    asc_reset_sync u_rd_rst (
        .clk       (rd_clk),
        .rst_in_n  (both_rst_n),
        .test_mode (test_mode),
        .rst_n     (rd_side_rst_n),
        .srst_n    ()
    );

    wire [WIDTH*DEPTH-1:0] store;

    reg  [ADDR_BITS:0] wr_binary;
    reg  [ADDR_BITS:0] wr_gray;
    reg  [ADDR_BITS:0] rd_binary;
    reg  [ADDR_BITS:0] rd_gray;
    wire [ADDR_BITS:0] rd_gray_seen;
    wire [ADDR_BITS:0] wr_gray_seen;
    wire [ADDR_BITS:0] rd_binary_seen;
    wire [ADDR_BITS:0] used;
    wire [ADDR_BITS:0] wr_binary_next;
    wire [ADDR_BITS:0] rd_binary_next;
    wire               push;
    wire               pop;

    // write side
    asc_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_side_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_seen)
    );

    assign rd_binary_seen = gray_to_binary(rd_gray_seen);
    assign used = wr_binary - rd_binary_seen;
    assign wr_full = !wr_side_rst_n || used[ADDR_BITS];
    assign wr_free = wr_side_rst_n ? DEPTH - used : {(ADDR_BITS + 1){1'b0}};
    assign wr_flush = !wr_side_rst_n;
    assign push = wr_en && !wr_full;
    assign wr_binary_next = wr_binary + {{ADDR_BITS{1'b0}}, push};

    always @(posedge wr_clk or negedge wr_side_rst_n) begin
        if (!wr_side_rst_n) begin
            wr_binary <= {(ADDR_BITS + 1){1'b0}};
            wr_gray <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // one clock gate per entry in place of a load multiplexer on every bit
    genvar i;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            wire             entry_clk;
            reg  [WIDTH-1:0] word;

            asc_clock_gate u_gate (
                .clk     (wr_clk),
                .enable  (push && (wr_binary[ADDR_BITS-1:0] == i)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= wr_data;
            end

            assign store[WIDTH*i +: WIDTH] = word;
        end
    endgenerate

    // read side
    asc_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_side_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_seen)
    );

    assign rd_empty = !rd_side_rst_n || (rd_gray == wr_gray_seen);
    assign rd_data = store[WIDTH*rd_binary[ADDR_BITS-1:0] +: WIDTH];
    assign pop = rd_en && !rd_empty;
    assign rd_binary_next = rd_binary + {{ADDR_BITS{1'b0}}, pop};

    always @(posedge rd_clk or negedge rd_side_rst_n) begin
        if (!rd_side_rst_n) begin
            rd_binary <= {(ADDR_BITS + 1){1'b0}};
            rd_gray <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

endmodule
