module clock_delay (
    input  wire clk_in,
    output wire clk_out
);

    // the clock tree step puts delay cells on this net to match the divider, so the
    // module must stay a hierarchy boundary
    assign clk_out = clk_in;

endmodule
