module asc_vout (
    input             clk,
    input             rst_n,
    input             field_rst_n,
    input             event_rst_n,
    input             enable,

    input      [9:0]  line_pixels,
    input      [8:0]  out_lines,
    input      [10:0] hblank,
    input      [7:0]  vblank0,
    input      [7:0]  vblank1,

    output            fifo_rd_en,
    input      [11:0] fifo_rd_data,
    input             fifo_empty,

    output reg [9:0]  data,
    output reg        field_toggle,
    output reg        field_f,
    output reg        late_toggle,
    output reg        line_toggle,
    output reg        underflow_toggle
);

    localparam [1:0] SEG_EAV    = 2'd0;
    localparam [1:0] SEG_HBLANK = 2'd1;
    localparam [1:0] SEG_SAV    = 2'd2;
    localparam [1:0] SEG_ACTIVE = 2'd3;

    // raster
    reg  [1:0]  segment;
    reg  [10:0] count;
    reg  [9:0]  line;
    reg         raster_f;

    wire [7:0]  vblank;
    wire [9:0]  field_lines;
    wire [10:0] active_samples;
    wire        line_blank;
    wire [8:0]  active_line;
    wire        segment_end;
    wire        line_end;
    wire        field_end;
    wire        field_begin;
    wire        code_h;
    wire [9:0]  code_word;
    wire        chroma_slot;

    assign vblank = raster_f ? vblank1 : vblank0;
    assign field_lines = {2'b00, vblank} + {1'b0, out_lines};
    assign active_samples = {line_pixels, 1'b0};
    assign line_blank = line < {2'b00, vblank};
    assign active_line = line[8:0] - {1'b0, vblank};
    assign segment_end = (segment == SEG_EAV || segment == SEG_SAV) ? (count >= 11'd3)
                       : (segment == SEG_HBLANK) ? (count + 11'd1 >= hblank)
                       : (count + 11'd1 >= active_samples);
    assign line_end = (segment == SEG_ACTIVE) && segment_end;
    assign field_end = line_end && (line + 10'd1 >= field_lines);
    assign field_begin = (segment == SEG_EAV) && (count == 11'd0) && (line == 10'd0);
    assign code_h = (segment == SEG_EAV);
    assign code_word = {1'b1, raster_f, line_blank, code_h,
                        line_blank ^ code_h, raster_f ^ code_h, raster_f ^ line_blank,
                        raster_f ^ line_blank ^ code_h, 2'b00};
    assign chroma_slot = !count[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment <= SEG_EAV;
            count <= 11'd0;
            line <= 10'd0;
            raster_f <= 1'b0;
        end else if (segment_end) begin
            segment <= segment + 2'd1;
            count <= 11'd0;
            if (field_end) begin
                line <= 10'd0;
                raster_f <= !raster_f;
            end else if (line_end) begin
                line <= line + 10'd1;
            end
        end else begin
            count <= count + 11'd1;
        end
    end

    // field start to core, F settles one cycle ahead of the toggle
    always @(posedge clk or negedge field_rst_n) begin
        if (!field_rst_n) begin
            field_f <= 1'b0;
            field_toggle <= 1'b0;
        end else begin
            if (field_begin) begin
                field_f <= raster_f;
            end
            if ((segment == SEG_EAV) && (count == 11'd1) && (line == 10'd0)) begin
                field_toggle <= !field_toggle;
            end
        end
    end

    // fifo head: j is the line of the head entry
    wire        head_sof;
    wire        head_sol;
    wire        head_skip;
    wire [9:0]  head_sample;
    reg  [8:0]  last_line;
    reg         have_field;
    reg  [8:0]  next_line;
    wire        head_this_field;
    wire [8:0]  head_line;
    wire        head_stale;
    wire        show_decide;
    wire        head_starts_line;
    reg         show;
    wire        sample_ok;
    wire        sample_pop;
    wire        discard;
    wire        pop;
    wire        underflow;

    // bit 10 of a start-of-field entry is the F of the field it was produced for
    assign head_sof = fifo_rd_data[11];
    assign head_sol = fifo_rd_data[10] | head_sof;
    assign head_this_field = fifo_rd_data[10] == raster_f;
    assign head_sample = fifo_rd_data[9:0];

    // A line or field start below 64 is a skip entry from core. It stands for that many lines that core never
    // produced, from line 0 if it starts the field, and is never shown.
    assign head_skip = head_sol && (fifo_rd_data[9:6] == 4'd0);
    // a field start counts from line -1, so one adder serves every entry
    assign head_line = (head_sof ? 9'h1ff : last_line) + (head_skip ? {3'd0, fifo_rd_data[5:0]} : {8'd0, head_sol});
    assign head_stale = head_skip || (head_sof ? (next_line != 9'd0) || !head_this_field
                                               : (!have_field || (head_line < next_line)));

    assign show_decide = (segment == SEG_SAV) && (count == 11'd3) && !line_blank;
    assign head_starts_line = !fifo_empty && head_sol && !head_skip && (head_sof || have_field)
                           && (head_line == active_line);
    assign sample_ok = !fifo_empty && ((count == 11'd0) || (!head_sol && !head_sof));
    assign sample_pop = show && (segment == SEG_ACTIVE) && sample_ok;
    assign discard = !fifo_empty && !show && (!enable || head_stale);
    assign pop = sample_pop || discard;
    assign fifo_rd_en = pop;
    assign underflow = enable && ((show_decide && !head_starts_line)
                               || (show && (segment == SEG_ACTIVE) && !sample_ok));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_line <= 9'd0;
            have_field <= 1'b0;
            next_line <= 9'd0;
            show <= 1'b0;
        end else begin
            if (pop) begin
                last_line <= head_line;
            end
            if (pop && head_sof && head_this_field) begin
                have_field <= 1'b1;
            end
            if (field_begin) begin
                have_field <= 1'b0;
                next_line <= 9'd0;
            end
            if (show_decide) begin
                next_line <= active_line + 9'd1;
                show <= enable && head_starts_line;
            end
            if (show && (line_end || !sample_ok)) begin
                show <= 1'b0;
            end
        end
    end

    // a discarded line start, or a shown line that runs dry, lets core drop the rest of that line
    always @(posedge clk or negedge field_rst_n) begin
        if (!field_rst_n) begin
            late_toggle <= 1'b0;
        end else if ((discard && head_sol && !head_skip) || (show && (segment == SEG_ACTIVE) && fifo_empty)) begin
            late_toggle <= !late_toggle;
        end
    end

    // SAV of every active line, counted in core
    always @(posedge clk or negedge field_rst_n) begin
        if (!field_rst_n) begin
            line_toggle <= 1'b0;
        end else if (show_decide) begin
            line_toggle <= !line_toggle;
        end
    end

    always @(posedge clk or negedge event_rst_n) begin
        if (!event_rst_n) begin
            underflow_toggle <= 1'b0;
        end else if (underflow) begin
            underflow_toggle <= !underflow_toggle;
        end
    end

    // output sample
    reg  [9:0] clipped;
    reg  [9:0] sample_next;

    always @(*) begin
        if (chroma_slot) begin
            clipped = (head_sample < 10'd64) ? 10'd64 : (head_sample > 10'd960) ? 10'd960 : head_sample;
        end else begin
            clipped = (head_sample < 10'd64) ? 10'd64 : (head_sample > 10'd940) ? 10'd940 : head_sample;
        end
    end

    always @(*) begin
        case (segment)
            SEG_EAV, SEG_SAV: begin
                if (count == 11'd0) begin
                    sample_next = 10'h3ff;
                end else if (count == 11'd3) begin
                    sample_next = code_word;
                end else begin
                    sample_next = 10'h000;
                end
            end
            default: begin
                if (sample_pop) begin
                    sample_next = clipped;
                end else if (chroma_slot) begin
                    sample_next = 10'h200;
                end else begin
                    sample_next = 10'h040;
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= 10'd0;
        end else begin
            data <= sample_next;
        end
    end

endmodule
