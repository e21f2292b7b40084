module asc_interp #(
    parameter VTAPS = 3
) (
    input            core_clk,
    input            core_rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input            core_srst_n,
    // verilator lint_on UNUSEDSIGNAL
    input            scan_en,

    input            col_valid0,
    input  [239:0]   col_data0,
    input  [3:0]     col_mprev0,
    input            col_first0,
    input            col_last0,
    input            col_sof0,
    input            col_black0,
    input            col_valid1,
    input  [239:0]   col_data1,
    input  [3:0]     col_mprev1,
    input            col_first1,
    input            col_last1,
    input            col_sof1,
    input            col_black1,

    input            issue0,
    input            issue1,
    output           credit_ok0,
    output           credit_ok1,

    input  [179:0]   coef_y0,
    input  [179:0]   coef_c0,
    input  [179:0]   coef_y1,
    input  [179:0]   coef_c1,

    input            start_f0,
    input            start_f1,
    input            start_waiting0,
    input            start_waiting1,

    output           ofifo_wr_en0,
    output [11:0]    ofifo_wr_data0,
    input  [5:0]     ofifo_free0,
    input            ofifo_flush0,
    output           ofifo_wr_en1,
    output [11:0]    ofifo_wr_data1,
    input  [5:0]     ofifo_free1,
    input            ofifo_flush1,
    input            late_toggle0,
    input            late_toggle1,
    input            skip_mark0,
    input            skip_mark1,
    input  [8:0]     skip_lines0,
    input  [8:0]     skip_lines1,
    input            skip_sof0,
    input            skip_sof1,

    output           line_mult_done0,
    output           line_mult_done1,

    output           mv_valid0,
    output [3:0]     mv_value0,
    output           mv_last0,
    output           mv_valid1,
    output [3:0]     mv_value1,
    output           mv_last1
);

    // with two taps per field the lines either side of the position (1 and 2) are kept
    localparam FIRST_LINE = 3 - VTAPS;
    localparam VT_PRODUCTS = 4 * VTAPS;
    localparam VT_WIDTH = 26;
    localparam V_WIDTH = 24;
    localparam BLEND_WIDTH = 30;
    localparam VT_ROWS = 10 * VT_PRODUCTS + 1;
    localparam V_ROWS = 31;
    localparam BLEND_ROWS = 11;

    // partial-product rows carry their sign bit inverted, and one bias row per tree removes the
    // offset this adds; the blend bias also holds the rounding constant 2^13
    localparam integer ROW_BIAS = (1 << 21) - (1 << 11);
    localparam integer VT_BIAS_VALUE = -VT_PRODUCTS * ROW_BIAS;
    localparam integer V_BIAS_VALUE = -3 * ROW_BIAS;
    localparam integer BLEND_BIAS_VALUE = (1 << 13) - 31 * (1 << 25) - 31 * (1 << 23);
    localparam [VT_WIDTH-1:0] VT_BIAS = VT_BIAS_VALUE[VT_WIDTH-1:0];
    localparam [V_WIDTH-1:0] V_BIAS = V_BIAS_VALUE[V_WIDTH-1:0];
    localparam [BLEND_WIDTH-1:0] BLEND_BIAS = BLEND_BIAS_VALUE[BLEND_WIDTH-1:0];

    function integer rows_after;
        input integer rows;
        input integer levels;
        integer l;
        begin
            rows_after = rows;
            for (l = 0; l < levels; l = l + 1)
                rows_after = (rows_after > 2) ? rows_after - rows_after / 3 : rows_after;
        end
    endfunction

    function integer tree_levels;
        input integer rows;
        integer l;
        begin
            tree_levels = 0;
            for (l = 0; l < 16; l = l + 1)
                if (rows_after(rows, l) > 2)
                    tree_levels = l + 1;
        end
    endfunction

    function [11:0] partial;
        input [11:0] tap;
        input        sample_bit;
        begin
            partial = {~(sample_bit & tap[11]), {11{sample_bit}} & tap[10:0]};
        end
    endfunction

    localparam VT_LEVELS = tree_levels(VT_ROWS);
    localparam V_LEVELS = tree_levels(V_ROWS);
    localparam BLEND_LEVELS = tree_levels(BLEND_ROWS);

    integer c;
    integer n;

    wire [1:0]   col_valid = {col_valid1, col_valid0};
    wire [479:0] col_data = {col_data1, col_data0};
    wire [7:0]   col_mprev = {col_mprev1, col_mprev0};
    wire [1:0]   col_first = {col_first1, col_first0};
    wire [1:0]   col_last = {col_last1, col_last0};
    wire [1:0]   col_sof = {col_sof1, col_sof0};
    wire [1:0]   col_black = {col_black1, col_black0};

    genvar i;
    genvar j;
    genvar b;
    genvar level;
    genvar group;

    // column registers
    wire [479:0] column;
    wire [7:0]   column_mprev;
    wire [1:0]   column_first;
    wire [1:0]   column_last;
    wire [1:0]   column_sof;
    wire [1:0]   column_black;
    reg  [1:0]   fresh;
    reg  [7:0]   flush_delay;

    generate
        for (i = 0; i < 2; i = i + 1) begin : column_channel
            wire         gclk;
            reg  [239:0] data;
            reg  [3:0]   mprev;
            reg          first;
            reg          last;
            reg          sof;
            reg          black;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (col_valid[i]),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                data <= col_data[240*i +: 240];
                mprev <= col_mprev[4*i +: 4];
                first <= col_first[i];
                last <= col_last[i];
                sof <= col_sof[i];
                black <= col_black[i];
            end

            assign column[240*i +: 240] = data;
            assign column_mprev[4*i +: 4] = mprev;
            assign column_first[i] = first;
            assign column_last[i] = last;
            assign column_sof[i] = sof;
            assign column_black[i] = black;
        end
    endgenerate

    // a line's last pixel is released by a step four cycles later, in the channel's own slot
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fresh <= 2'b00;
            flush_delay <= 8'd0;
        end else begin
            fresh <= col_valid;
            for (c = 0; c < 2; c = c + 1)
                flush_delay[4*c +: 4] <= {flush_delay[4*c +: 3], fresh[c] & column_last[c]};
        end
    end

    wire [1:0] step = fresh | {flush_delay[7], flush_delay[3]};

    // motion
    wire [79:0] middle_luma;

    generate
        for (i = 0; i < 8; i = i + 1) begin : middle
            assign middle_luma[10*i +: 10] = column[240*(i/4) + 60*(i%4) + 30 +: 10];
        end
    endgenerate

    wire [1:0] mv_valid;
    wire [7:0] mv_value;
    wire [1:0] mv_last;

    asc_motion u_motion (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .step       (step),
        .valid      (fresh),
        .first      (column_first),
        .last       (column_last),
        .black      (column_black),
        .mprev      (column_mprev),
        .luma       (middle_luma),
        .mv_valid   (mv_valid),
        .mv_value   (mv_value),
        .mv_last    (mv_last)
    );

    assign mv_valid0 = mv_valid[0];
    assign mv_valid1 = mv_valid[1];
    assign mv_value0 = mv_value[3:0];
    assign mv_value1 = mv_value[7:4];
    assign mv_last0 = mv_last[0];
    assign mv_last1 = mv_last[1];

    // operand select, chroma then luma
    reg  [119:0] op_sample;
    reg  [179:0] op_taps;
    reg          op_step;
    reg          op_valid;
    reg          op_luma;
    reg          op_channel;
    reg          op_first;
    reg          op_last;
    reg          op_sof;
    reg          op_black;

    wire         chroma_slot = step[0] | step[1];
    wire         source_channel = chroma_slot ? step[1] : op_channel;
    wire         source_luma = ~chroma_slot & op_step & ~op_luma;
    wire [239:0] source_column = source_channel ? column[479:240] : column[239:0];

    // the taps are picked for the operand being loaded and held beside it, so that the trees start from flops.
    // this takes the coefficient registers a cycle early, which holds because they are reloaded only between lines
    wire [179:0] source_taps = source_luma ? (source_channel ? coef_y1 : coef_y0) : (source_channel ? coef_c1 : coef_c0);

    always @(posedge core_clk) begin
        for (n = 0; n < 12; n = n + 1)
            if (n < 3 || n % 3 >= FIRST_LINE)
                op_sample[10*n +: 10] <= chroma_slot ? source_column[20*n +: 10] : source_column[20*n + 10 +: 10];
        for (n = 0; n < 15; n = n + 1)
            if (n >= 12 || n % 3 >= FIRST_LINE)
                op_taps[12*n +: 12] <= source_taps[12*n +: 12];
        if (chroma_slot) begin
            op_channel <= step[1];
            op_first <= column_first[step[1]];
            op_last <= column_last[step[1]];
            op_sof <= column_sof[step[1]];
            op_black <= column_black[step[1]];
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            op_step <= 1'b0;
            op_valid <= 1'b0;
            op_luma <= 1'b0;
        end else if (chroma_slot) begin
            op_step <= 1'b1;
            op_valid <= fresh[step[1]];
            op_luma <= 1'b0;
        end else begin
            op_step <= op_step & ~op_luma;
            op_valid <= op_valid & ~op_luma;
            op_luma <= op_step & ~op_luma;
        end
    end

    // the frame gives each channel two cycles, so a new step never meets a pending luma
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            assert (!(step[0] && step[1]));
            assert (!(chroma_slot && op_step && !op_luma));
        end
    end

    // operand taps match the coefficient registers
    // black passes are left out, since they run before the first coefficient fetch and both sides are unknown then
    wire [179:0] current_taps = op_luma ? (op_channel ? coef_y1 : coef_y0) : (op_channel ? coef_c1 : coef_c0);

    always @(posedge core_clk) begin
        if (core_rst_n && op_valid && !op_black) begin
            for (n = 0; n < 15; n = n + 1)
                if (n >= 12 || n % 3 >= FIRST_LINE)
                    assert (op_taps[12*n +: 12] == current_taps[12*n +: 12]);
        end
    end

    // partial products
    wire [VT_ROWS*VT_WIDTH-1:0] vt_rows;
    wire [V_ROWS*V_WIDTH-1:0]   v_rows;

    generate
        for (i = 0; i < 4; i = i + 1) begin : vt_field
            for (j = FIRST_LINE; j < 3; j = j + 1) begin : vt_line
                for (b = 0; b < 10; b = b + 1) begin : vt_bit
                    assign vt_rows[(10*(VTAPS*i + j - FIRST_LINE) + b)*VT_WIDTH +: VT_WIDTH] =
                        {{(VT_WIDTH-12){1'b0}}, partial(op_taps[12*(3*i + j) +: 12], op_sample[10*(3*i + j) + b])} << b;
                end
            end
        end
        for (j = 0; j < 3; j = j + 1) begin : v_line
            for (b = 0; b < 10; b = b + 1) begin : v_bit
                assign v_rows[(10*j + b)*V_WIDTH +: V_WIDTH] =
                    {{(V_WIDTH-12){1'b0}}, partial(op_taps[12*(12 + j) +: 12], op_sample[10*j + b])} << b;
            end
        end
    endgenerate

    assign vt_rows[VT_ROWS*VT_WIDTH-1 -: VT_WIDTH] = VT_BIAS;
    assign v_rows[V_ROWS*V_WIDTH-1 -: V_WIDTH] = V_BIAS;

    // carry-save trees
    generate
        for (level = 0; level < VT_LEVELS; level = level + 1) begin : vt_tree
            localparam IN_ROWS = rows_after(VT_ROWS, level);
            localparam GROUPS = IN_ROWS / 3;
            localparam OUT_ROWS = IN_ROWS - GROUPS;
            wire [IN_ROWS*VT_WIDTH-1:0]  in_rows;
            wire [OUT_ROWS*VT_WIDTH-1:0] out_rows;
            if (level == 0) begin : first
                assign in_rows = vt_rows;
            end else begin : next
                assign in_rows = vt_tree[level-1].out_rows;
            end
            for (group = 0; group < GROUPS; group = group + 1) begin : compress
                wire [VT_WIDTH-1:0] x = in_rows[3*group*VT_WIDTH +: VT_WIDTH];
                wire [VT_WIDTH-1:0] y = in_rows[(3*group + 1)*VT_WIDTH +: VT_WIDTH];
                wire [VT_WIDTH-1:0] z = in_rows[(3*group + 2)*VT_WIDTH +: VT_WIDTH];
                wire [VT_WIDTH-1:0] carry = (x & y) | (x & z) | (y & z);
                assign out_rows[2*group*VT_WIDTH +: VT_WIDTH] = x ^ y ^ z;
                assign out_rows[(2*group + 1)*VT_WIDTH +: VT_WIDTH] = carry << 1;
            end
            if (OUT_ROWS > 2*GROUPS) begin : pass
                assign out_rows[OUT_ROWS*VT_WIDTH-1:2*GROUPS*VT_WIDTH] = in_rows[IN_ROWS*VT_WIDTH-1:3*GROUPS*VT_WIDTH];
            end
        end

        for (level = 0; level < V_LEVELS; level = level + 1) begin : v_tree
            localparam IN_ROWS = rows_after(V_ROWS, level);
            localparam GROUPS = IN_ROWS / 3;
            localparam OUT_ROWS = IN_ROWS - GROUPS;
            wire [IN_ROWS*V_WIDTH-1:0]  in_rows;
            wire [OUT_ROWS*V_WIDTH-1:0] out_rows;
            if (level == 0) begin : first
                assign in_rows = v_rows;
            end else begin : next
                assign in_rows = v_tree[level-1].out_rows;
            end
            for (group = 0; group < GROUPS; group = group + 1) begin : compress
                wire [V_WIDTH-1:0] x = in_rows[3*group*V_WIDTH +: V_WIDTH];
                wire [V_WIDTH-1:0] y = in_rows[(3*group + 1)*V_WIDTH +: V_WIDTH];
                wire [V_WIDTH-1:0] z = in_rows[(3*group + 2)*V_WIDTH +: V_WIDTH];
                wire [V_WIDTH-1:0] carry = (x & y) | (x & z) | (y & z);
                assign out_rows[2*group*V_WIDTH +: V_WIDTH] = x ^ y ^ z;
                assign out_rows[(2*group + 1)*V_WIDTH +: V_WIDTH] = carry << 1;
            end
            if (OUT_ROWS > 2*GROUPS) begin : pass
                assign out_rows[OUT_ROWS*V_WIDTH-1:2*GROUPS*V_WIDTH] = in_rows[IN_ROWS*V_WIDTH-1:3*GROUPS*V_WIDTH];
            end
        end
    endgenerate

    // product sums in carry-save form
    reg  [2*VT_WIDTH-1:0] tree_vt;
    reg  [2*V_WIDTH-1:0]  tree_v;
    reg                   tree_step;
    reg                   tree_valid;
    reg                   tree_luma;
    reg                   tree_channel;
    reg                   tree_first;
    reg                   tree_sof;
    reg                   tree_black;
    reg  [1:0]            mult_done;

    always @(posedge core_clk) begin
        tree_vt <= vt_tree[VT_LEVELS-1].out_rows;
        tree_v <= v_tree[V_LEVELS-1].out_rows;
        tree_luma <= op_luma;
        tree_channel <= op_channel;
        tree_first <= op_first;
        tree_sof <= op_sof;
        tree_black <= op_black;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tree_step <= 1'b0;
            tree_valid <= 1'b0;
            mult_done <= 2'b00;
        end else begin
            tree_step <= op_step;
            tree_valid <= op_valid;
            mult_done[0] <= op_valid & op_luma & op_last & ~op_channel;
            mult_done[1] <= op_valid & op_luma & op_last & op_channel;
        end
    end

    assign line_mult_done0 = mult_done[0];
    assign line_mult_done1 = mult_done[1];

    // sums and hold until the motion of the pixel is known
    wire [1:0]          entry = {tree_channel, tree_luma};
    wire [VT_WIDTH-1:0] vt_sum = tree_vt[VT_WIDTH-1:0] + tree_vt[2*VT_WIDTH-1:VT_WIDTH];
    wire [V_WIDTH-1:0]  v_sum = tree_v[V_WIDTH-1:0] + tree_v[2*V_WIDTH-1:V_WIDTH];

    wire [VT_WIDTH-1:0] hold_vt [0:3];
    wire [V_WIDTH-1:0]  hold_v [0:3];
    wire [3:0]          hold_valid;
    wire [3:0]          hold_first;
    wire [3:0]          hold_sof;
    wire [3:0]          hold_black;

    // blend operands
    reg  [VT_WIDTH-1:0] blend_vt;
    reg  [V_WIDTH-1:0]  blend_v;
    reg  [4:0]          vt_weight;
    reg  [4:0]          v_weight;
    reg                 blend_valid;
    reg                 blend_luma;
    reg                 blend_channel;
    reg                 blend_first;
    reg                 blend_sof;
    reg                 blend_black;

    wire [3:0] motion = tree_channel ? mv_value[7:4] : mv_value[3:0];
    wire [4:0] weight = {1'b0, motion} + {4'd0, motion[3]};

    // one hold entry per channel and component
    generate
        for (i = 0; i < 4; i = i + 1) begin : hold_entry
            wire                gclk;
            reg  [VT_WIDTH-1:0] vt;
            reg  [V_WIDTH-1:0]  v;
            reg                 valid;
            reg                 first;
            reg                 sof;
            reg                 black;

            asc_clock_gate u_gate (
                .clk     (core_clk),
                .enable  (tree_step && (entry == i)),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                vt <= vt_sum;
                v <= v_sum;
                first <= tree_first;
                sof <= tree_sof;
                black <= tree_black;
            end

            always @(posedge gclk or negedge core_rst_n) begin
                if (!core_rst_n)
                    valid <= 1'b0;
                else
                    valid <= tree_valid;
            end

            assign hold_vt[i] = vt;
            assign hold_v[i] = v;
            assign hold_valid[i] = valid;
            assign hold_first[i] = first;
            assign hold_sof[i] = sof;
            assign hold_black[i] = black;
        end
    endgenerate

    wire blend_clk;

    asc_clock_gate u_blend_gate (
        .clk     (core_clk),
        .enable  (tree_step),
        .scan_en (scan_en),
        .gclk    (blend_clk)
    );

    always @(posedge blend_clk) begin
        blend_vt <= hold_vt[entry];
        blend_v <= hold_v[entry];
        vt_weight <= 5'd16 - weight;
        v_weight <= weight;
        blend_luma <= tree_luma;
        blend_channel <= tree_channel;
        blend_first <= hold_first[entry];
        blend_sof <= hold_sof[entry];
        blend_black <= hold_black[entry];
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            blend_valid <= 1'b0;
        else
            blend_valid <= tree_step & hold_valid[entry];
    end

    // blend rows
    wire [BLEND_ROWS*BLEND_WIDTH-1:0] blend_rows;

    generate
        for (b = 0; b < 5; b = b + 1) begin : blend_bit
            assign blend_rows[b*BLEND_WIDTH +: BLEND_WIDTH] =
                {{(BLEND_WIDTH-VT_WIDTH){1'b0}}, ~(vt_weight[b] & blend_vt[VT_WIDTH-1]),
                 {(VT_WIDTH-1){vt_weight[b]}} & blend_vt[VT_WIDTH-2:0]} << b;
            assign blend_rows[(5 + b)*BLEND_WIDTH +: BLEND_WIDTH] =
                {{(BLEND_WIDTH-V_WIDTH){1'b0}}, ~(v_weight[b] & blend_v[V_WIDTH-1]),
                 {(V_WIDTH-1){v_weight[b]}} & blend_v[V_WIDTH-2:0]} << b;
        end

        for (level = 0; level < BLEND_LEVELS; level = level + 1) begin : blend_tree
            localparam IN_ROWS = rows_after(BLEND_ROWS, level);
            localparam GROUPS = IN_ROWS / 3;
            localparam OUT_ROWS = IN_ROWS - GROUPS;
            wire [IN_ROWS*BLEND_WIDTH-1:0]  in_rows;
            wire [OUT_ROWS*BLEND_WIDTH-1:0] out_rows;
            if (level == 0) begin : first
                assign in_rows = blend_rows;
            end else begin : next
                assign in_rows = blend_tree[level-1].out_rows;
            end
            for (group = 0; group < GROUPS; group = group + 1) begin : compress
                wire [BLEND_WIDTH-1:0] x = in_rows[3*group*BLEND_WIDTH +: BLEND_WIDTH];
                wire [BLEND_WIDTH-1:0] y = in_rows[(3*group + 1)*BLEND_WIDTH +: BLEND_WIDTH];
                wire [BLEND_WIDTH-1:0] z = in_rows[(3*group + 2)*BLEND_WIDTH +: BLEND_WIDTH];
                wire [BLEND_WIDTH-1:0] carry = (x & y) | (x & z) | (y & z);
                assign out_rows[2*group*BLEND_WIDTH +: BLEND_WIDTH] = x ^ y ^ z;
                assign out_rows[(2*group + 1)*BLEND_WIDTH +: BLEND_WIDTH] = carry << 1;
            end
            if (OUT_ROWS > 2*GROUPS) begin : pass
                assign out_rows[OUT_ROWS*BLEND_WIDTH-1:2*GROUPS*BLEND_WIDTH] = in_rows[IN_ROWS*BLEND_WIDTH-1:3*GROUPS*BLEND_WIDTH];
            end
        end
    endgenerate

    assign blend_rows[BLEND_ROWS*BLEND_WIDTH-1 -: BLEND_WIDTH] = BLEND_BIAS;

    // blend in carry-save form
    reg  [2*BLEND_WIDTH-1:0] weighted;
    reg                      weighted_valid;
    reg                      weighted_luma;
    reg                      weighted_channel;
    reg                      weighted_first;
    reg                      weighted_sof;
    reg                      weighted_black;

    always @(posedge core_clk) begin
        weighted <= blend_tree[BLEND_LEVELS-1].out_rows;
        weighted_luma <= blend_luma;
        weighted_channel <= blend_channel;
        weighted_first <= blend_first;
        weighted_sof <= blend_sof;
        weighted_black <= blend_black;
    end

    // rounding
    wire [BLEND_WIDTH-1:0] blend_sum = weighted[BLEND_WIDTH-1:0] + weighted[2*BLEND_WIDTH-1:BLEND_WIDTH];

    reg  [BLEND_WIDTH-15:0] rounded;
    reg                     rounded_valid;
    reg                     rounded_luma;
    reg                     rounded_channel;
    reg                     rounded_first;
    reg                     rounded_sof;
    reg                     rounded_black;

    always @(posedge core_clk) begin
        rounded <= blend_sum[BLEND_WIDTH-1:14];
        rounded_luma <= weighted_luma;
        rounded_channel <= weighted_channel;
        rounded_first <= weighted_first;
        rounded_sof <= weighted_sof;
        rounded_black <= weighted_black;
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            weighted_valid <= 1'b0;
            rounded_valid <= 1'b0;
        end else begin
            weighted_valid <= blend_valid;
            rounded_valid <= weighted_valid;
        end
    end

    // limit and output
    reg  [9:0]  limited;
    reg  [11:0] out_data;
    reg  [1:0]  out_write;

    always @(*) begin
        if (rounded_black)
            limited = rounded_luma ? 10'd64 : 10'd512;
        else if (rounded[BLEND_WIDTH-15])
            limited = 10'd0;
        else if (rounded[BLEND_WIDTH-16:10] != 0)
            limited = 10'd1023;
        else
            limited = rounded[9:0];
    end

    // a start-of-field entry carries its field's F in place of the start-of-line flag, so that the formatter
    // can drop a line 0 that reaches it in the next field. Once core has seen a newer start, line 0 goes out
    // without the start-of-field flag.
    wire [1:0] start_f = {start_f1, start_f0};
    wire [1:0] start_waiting = {start_waiting1, start_waiting0};
    wire       out_sof = rounded_sof & rounded_first & ~rounded_luma & ~start_waiting[rounded_channel];
    wire       out_sol = out_sof ? start_f[rounded_channel] : rounded_first & ~rounded_luma;

    // a line start below 64 would read as a skip entry, and the formatter clips chroma to 64 in any case
    wire       low_start = rounded_first & ~rounded_luma & (limited < 10'd64);

    // Skip entries take a free output slot of a channel with no sample in flight. The first one carries
    // the start of field when the skip takes line 0.
    wire [1:0] mark_go;
    reg  [8:0] mark_left [0:1];
    reg  [1:0] mark_sof;
    wire [8:0] mark_lines [0:1];
    wire [1:0] mark_req = {skip_mark1, skip_mark0};
    wire [1:0] mark_sof_req = {skip_sof1, skip_sof0};
    wire       mark_channel = mark_go[1];
    wire [5:0] mark_count = (mark_left[mark_channel] > 9'd63) ? 6'd63 : mark_left[mark_channel][5:0];
    wire       mark_field = mark_sof[mark_channel];

    assign mark_lines[0] = skip_lines0;
    assign mark_lines[1] = skip_lines1;

    always @(posedge core_clk) begin
        if (!rounded_valid && (mark_go != 2'b00))
            out_data <= {mark_field, mark_field ? start_f[mark_channel] : 1'b1, 4'd0, mark_count};
        else
            out_data <= {out_sof, out_sol, low_start ? 10'd64 : limited};
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            out_write <= 2'b00;
        else if (!rounded_valid)
            out_write <= mark_go;
        else
            out_write <= {rounded_valid & rounded_channel, rounded_valid & ~rounded_channel};
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mark_left[0] <= 9'd0;
            mark_left[1] <= 9'd0;
            mark_sof     <= 2'b00;
        end else begin
            for (n = 0; n < 2; n = n + 1) begin
                if (mark_req[n]) begin
                    mark_left[n] <= mark_lines[n];
                    mark_sof[n]  <= mark_sof_req[n];
                end else if (mark_go[n] && !rounded_valid) begin
                    mark_left[n] <= mark_left[n] - {3'd0, mark_count};
                    mark_sof[n]  <= 1'b0;
                end
            end
        end
    end

    // the rest of a line whose start the formatter has discarded stays out of the fifo, so that its pass
    // runs at the pass rate and no later line waits for its samples to be discarded
    wire [1:0] late_seen = {late_toggle1, late_toggle0};
    reg  [1:0] late_q;
    reg  [1:0] drop;
    wire       out_start = out_data[11] | out_data[10];

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            late_q <= 2'b00;
            drop <= 2'b00;
        end else begin
            late_q <= late_seen;
            for (c = 0; c < 2; c = c + 1) begin
                if (out_write[c] && out_start)
                    drop[c] <= 1'b0;
                else if (late_seen[c] ^ late_q[c])
                    drop[c] <= 1'b1;
            end
        end
    end

    assign ofifo_wr_en0 = out_write[0] && (!drop[0] || out_start);
    assign ofifo_wr_en1 = out_write[1] && (!drop[1] || out_start);
    assign ofifo_wr_data0 = out_data;
    assign ofifo_wr_data1 = out_data;

    // credits
    wire [1:0]  issue = {issue1, issue0};
    wire [11:0] free = {ofifo_free1, ofifo_free0};
    wire [1:0]  flush = {ofifo_flush1, ofifo_flush0};

    generate
        for (i = 0; i < 2; i = i + 1) begin : credit
            reg  [5:0] count;
            reg        ok;
            // a skip entry only goes in a cycle without an issue, so both share one increment
            wire [5:0] count_issued = count + {4'd0, issue[i], mark_go[i] & ~rounded_valid};
            wire [5:0] count_next = count_issued - {5'd0, out_write[i]};

            // the free count may show a write one cycle after the count of samples in flight does,
            // so the credit check leaves this cycle's write out
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    count <= 6'd0;
                    ok <= 1'b0;
                end else begin
                    count <= count_next;
                    ok <= {1'b0, free[6*i +: 6]} >= {1'b0, count_issued} + 7'd2;
                end
            end

            // a flush shows no free entries and drops the writes, but the count keeps following issue
            // and write, because a pixel held for its motion can reach the fifo after the flush ends
            always @(posedge core_clk) begin
                if (core_rst_n) begin
                    assert (!(out_write[i] && (count_issued == 6'd0)));
                    if (!flush[i])
                        assert (free[6*i +: 6] >= count);
                end
            end
        end
    endgenerate

    // channel 0 goes first when both have skip entries waiting
    assign mark_go[0] = (mark_left[0] != 9'd0) && (credit[0].count == 6'd0) && !issue[0] && credit[0].ok;
    assign mark_go[1] = (mark_left[1] != 9'd0) && (credit[1].count == 6'd0) && !issue[1] && credit[1].ok &&
                        !mark_go[0];

    assign credit_ok0 = credit[0].ok;
    assign credit_ok1 = credit[1].ok;

endmodule
