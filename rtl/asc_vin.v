module asc_vin (
    input             clk,
    input             rst_n,
    input             event_rst_n,
    input             enable,
    input      [9:0]  data,

    output            fifo_wr_en,
    output     [23:0] fifo_wr_data,
    input             fifo_full,

    output reg        prot_err_toggle,
    output reg        overflow_toggle
);

    // sample pipeline, three samples of look-ahead for the preamble
    reg [9:0] sample0;
    reg [9:0] sample1;
    reg [9:0] sample2;
    reg [9:0] sample3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample0 <= 10'd0;
            sample1 <= 10'd0;
            sample2 <= 10'd0;
            sample3 <= 10'd0;
        end else begin
            sample0 <= data;
            sample1 <= sample0;
            sample2 <= sample1;
            sample3 <= sample2;
        end
    end

    // timing reference code
    wire       preamble;
    wire       code_f;
    wire       code_v;
    wire       code_h;
    wire       protection_ok;
    wire       code_valid;
    wire       code_bad;
    wire       sav_active;
    wire       sav_blank;
    wire       eav;
    reg  [1:0] code_left;
    wire       in_code;

    assign preamble = (sample3 == 10'h3ff) && (sample2 == 10'h000) && (sample1 == 10'h000);
    assign code_f = sample0[8];
    assign code_v = sample0[7];
    assign code_h = sample0[6];
    assign protection_ok = sample0[9]
                        && (sample0[5] == (code_v ^ code_h))
                        && (sample0[4] == (code_f ^ code_h))
                        && (sample0[3] == (code_f ^ code_v))
                        && (sample0[2] == (code_f ^ code_v ^ code_h));
    assign code_valid = preamble && protection_ok;
    assign code_bad = preamble && !protection_ok;
    assign sav_active = code_valid && !code_h && !code_v;
    assign sav_blank = code_valid && !code_h && code_v;
    assign eav = code_valid && code_h;
    assign in_code = preamble || (code_left != 2'd0);

    // the four words of every code stay out of the pairs, valid or not
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_left <= 2'd0;
        end else if (preamble) begin
            code_left <= 2'd3;
        end else if (code_left != 2'd0) begin
            code_left <= code_left - 2'd1;
        end
    end

    // line and field state
    reg        field_f;
    reg        f_known;
    reg        armed;
    reg        field_open;
    reg        good;
    reg        start_lost;
    reg        line_open;
    reg        line_first;
    reg        luma_due;
    reg  [9:0] chroma;
    reg        dropping;
    reg        eof_pending;
    reg        eof_good;
    reg        eof_f;
    reg        lone_chroma;
    reg        eof_lone_chroma;

    wire       new_field;
    wire       pair_due;
    wire       pair_write;
    wire       pair_drop;
    wire       eof_write;
    wire       sof;
    wire       lone_end;

    assign new_field = code_valid && (code_v || (f_known && (code_f != field_f)));
    assign pair_due = enable && line_open && !in_code && luma_due && !dropping;
    assign pair_drop = pair_due && (fifo_full || eof_pending);
    assign pair_write = pair_due && !pair_drop;
    assign eof_write = enable && eof_pending && !pair_due && !fifo_full;
    assign sof = line_first && armed;
    assign lone_end = eav && line_open && luma_due;

    assign fifo_wr_en = pair_write || eof_write;
    assign fifo_wr_data = eof_write ? {1'b1, 1'b0, 1'b0, eof_f, 18'd0, eof_lone_chroma, eof_good}
                                    : {1'b0, sof, line_first, field_f, sample3, chroma};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_f <= 1'b0;
            f_known <= 1'b0;
        end else if (code_valid) begin
            field_f <= code_f;
            f_known <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            field_open <= 1'b0;
            good <= 1'b0;
            start_lost <= 1'b0;
            line_open <= 1'b0;
            line_first <= 1'b0;
            luma_due <= 1'b0;
            chroma <= 10'd0;
            dropping <= 1'b0;
            eof_pending <= 1'b0;
            eof_good <= 1'b0;
            eof_f <= 1'b0;
            lone_chroma <= 1'b0;
            eof_lone_chroma <= 1'b0;
        end else if (!enable) begin
            armed <= 1'b0;
            field_open <= 1'b0;
            start_lost <= 1'b0;
            line_open <= 1'b0;
            dropping <= 1'b0;
            eof_pending <= 1'b0;
        end else begin
            // codes
            if (new_field) begin
                armed <= 1'b1;
            end
            if (code_valid && code_v) begin
                start_lost <= 1'b0;
            end
            if (eav && code_v && field_open) begin
                field_open <= 1'b0;
                eof_pending <= 1'b1;
                eof_good <= good;
                eof_f <= field_f;
                eof_lone_chroma <= lone_chroma || lone_end;
            end
            if (code_bad && field_open) begin
                good <= 1'b0;
            end
            // an odd sample count leaves a chroma sample without its luma at EAV
            if (lone_end) begin
                lone_chroma <= 1'b1;
            end
            if (eav || sav_blank) begin
                line_open <= 1'b0;
            end
            if (sav_active) begin
                line_open <= field_open || armed || new_field;
                line_first <= 1'b1;
                luma_due <= 1'b0;
            end
            if (sav_active || sav_blank) begin
                dropping <= 1'b0;
            end

            // samples
            if (line_open && !in_code && !luma_due) begin
                chroma <= sample3;
                luma_due <= 1'b1;
            end
            if (line_open && !in_code && luma_due) begin
                luma_due <= 1'b0;
                line_first <= 1'b0;
            end
            if (pair_write && sof) begin
                armed <= 1'b0;
                field_open <= 1'b1;
                good <= !start_lost;
                start_lost <= 1'b0;
                lone_chroma <= 1'b0;
            end
            if (pair_drop) begin
                dropping <= 1'b1;
            end
            if (pair_drop && field_open) begin
                good <= 1'b0;
            end
            if (pair_drop && sof) begin
                start_lost <= 1'b1;
            end
            if (eof_write) begin
                eof_pending <= 1'b0;
            end
        end
    end

    // events
    always @(posedge clk or negedge event_rst_n) begin
        if (!event_rst_n) begin
            prot_err_toggle <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            if (enable && code_bad) begin
                prot_err_toggle <= !prot_err_toggle;
            end
            if (pair_drop) begin
                overflow_toggle <= !overflow_toggle;
            end
        end
    end

endmodule
