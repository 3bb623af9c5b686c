module clock_div2 (
    input  wire clk,
    input  wire rst_n,
    output wire clk_out
);

    reg divided;

    // held low in reset, so the divided clock stops with its source domain
    always @(posedge clk) begin
        if (!rst_n)
            divided <= 1'b0;
        else
            divided <= ~divided;
    end

    assign clk_out = divided;

endmodule
