module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    (* async_reg = "true" *) reg metastable;
    (* async_reg = "true" *) reg synchronized;

    // assertion and release both pass the two flops, because the scan flops have no asynchronous reset
    always @(posedge clk) begin
        metastable <= rst_in_n;
        synchronized <= metastable;
    end

    assign rst_out_n = synchronized;

endmodule
