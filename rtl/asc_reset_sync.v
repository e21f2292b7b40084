module asc_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_n,
    output srst_n
);

    reg stage1;
    reg stage2;
    reg stage3;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // no asynchronous reset here, so that assertion reaches its users at a clock edge
    always @(posedge clk) begin
        stage3 <= stage2;
    end

    assign rst_n = test_mode ? rst_in_n : stage2;
    assign srst_n = test_mode ? rst_in_n : stage3;

endmodule
