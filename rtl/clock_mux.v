module clock_mux (
    input  wire functional_clk,
    input  wire scan_clk,
    input  wire select_scan,
    output wire clk_out
);

    // select_scan is test_mode, which is static, so no glitch-free switch is needed
    assign clk_out = select_scan ? scan_clk : functional_clk;

endmodule
