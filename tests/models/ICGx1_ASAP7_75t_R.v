module ICGx1_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    // the enable latch is open while CLK is low, which the falling edge models in zero-delay runs
    reg enable_latch;

    initial enable_latch = 1'b0;

    always @(negedge CLK)
        enable_latch <= ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
