module asc_motion (
    input            core_clk,
    input            core_rst_n,
    input      [1:0] step,
    input      [1:0] valid,
    input      [1:0] first,
    input      [1:0] last,
    input      [1:0] black,
    input      [7:0] mprev,
    input     [79:0] luma,
    output reg [1:0] mv_valid,
    output reg [7:0] mv_value,
    output reg [1:0] mv_last
);

    function automatic [3:0] level;
        input [9:0] a;
        input [9:0] b;
        reg   [9:0] difference;
        begin
            difference = (a > b) ? a - b : b - a;
            level = (difference[9:6] != 4'd0) ? 4'd15 : difference[5:2];
        end
    endfunction

    function automatic [3:0] maximum;
        input [3:0] a;
        input [3:0] b;
        begin
            maximum = (a > b) ? a : b;
        end
    endfunction

    // same-parity differences
    reg [7:0] new_q;
    reg [7:0] new_mprev;
    reg [1:0] new_step;
    reg [1:0] new_valid;
    reg [1:0] new_first;
    reg [1:0] new_last;
    reg [1:0] new_black;

    always @(posedge core_clk) begin : sample_lanes
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            new_q[4*c +: 4] <= maximum(level(luma[40*c +: 10], luma[40*c + 20 +: 10]),
                                       level(luma[40*c + 10 +: 10], luma[40*c + 30 +: 10]));
            new_mprev[4*c +: 4] <= mprev[4*c +: 4];
            new_first[c] <= first[c];
            new_last[c] <= last[c];
            new_black[c] <= black[c];
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            new_step <= 2'b00;
            new_valid <= 2'b00;
        end else begin
            new_step <= step;
            new_valid <= step & valid;
        end
    end

    // held pixel and spread
    reg [7:0] held_q;
    reg [7:0] held_mprev;
    reg [1:0] held_valid;
    reg [1:0] held_first;
    reg [1:0] held_last;
    reg [1:0] held_black;
    reg [7:0] previous_q;

    reg [7:0] spread;
    reg [7:0] decayed;
    reg [7:0] motion;

    always @(*) begin : spread_lanes
        integer lane;
        for (lane = 0; lane < 2; lane = lane + 1) begin
            spread[4*lane +: 4] = maximum(held_q[4*lane +: 4],
                                          maximum(held_first[lane] ? held_q[4*lane +: 4] : previous_q[4*lane +: 4],
                                                  held_last[lane] ? held_q[4*lane +: 4] : new_q[4*lane +: 4]));
            decayed[4*lane +: 4] = (held_mprev[4*lane +: 4] == 4'd0) ? 4'd0 : held_mprev[4*lane +: 4] - 4'd1;
            motion[4*lane +: 4] = maximum(spread[4*lane +: 4], decayed[4*lane +: 4]);
        end
    end

    always @(posedge core_clk) begin : hold_lanes
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            if (new_step[c]) begin
                held_q[4*c +: 4] <= new_q[4*c +: 4];
                held_mprev[4*c +: 4] <= new_mprev[4*c +: 4];
                held_first[c] <= new_first[c];
                held_last[c] <= new_last[c];
                held_black[c] <= new_black[c];
                previous_q[4*c +: 4] <= held_q[4*c +: 4];
            end
            if (new_step[c] && held_valid[c])
                mv_value[4*c +: 4] <= motion[4*c +: 4];
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin : flag_lanes
        integer c;
        if (!core_rst_n) begin
            held_valid <= 2'b00;
            mv_valid <= 2'b00;
            mv_last <= 2'b00;
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                if (new_step[c])
                    held_valid[c] <= new_valid[c];
                mv_valid[c] <= new_step[c] & held_valid[c] & ~held_black[c];
                mv_last[c] <= new_step[c] & held_valid[c] & ~held_black[c] & held_last[c];
            end
        end
    end

endmodule
