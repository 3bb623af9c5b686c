module clock_mux (
    input  wire functional_clk,
    input  wire scan_clk,
    input  wire select_scan,
    output wire clk_out
);

    wire select_functional;

    // library cells by name, so the clock tree script and the constraints find the mux. select_scan is
    // test_mode, which is static, so no glitch-free switch is needed
    INVx1_ASAP7_75t_SL u_select_inverter (
        .A (select_scan),
        .Y (select_functional)
    );

    AO22x2_ASAP7_75t_SL u_mux (
        .A1 (functional_clk),
        .A2 (select_functional),
        .B1 (scan_clk),
        .B2 (select_scan),
        .Y  (clk_out)
    );

endmodule
