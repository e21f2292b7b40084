// functional model of the kit's clock gate for Verilator builds outside sign-off, because Verilator drops the
// kit model's specify block, which alone drives its delayed inputs
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  SCE,
    input  CLK
);

    reg enable;

    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
