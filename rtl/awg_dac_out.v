module awg_dac_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         dac_valid,
    output reg  [31:0] dac_data
);

    always @(posedge clk) begin
        if (!rst_n) begin
            dac_valid <= 1'b0;
            dac_data <= 32'd0;
        end else begin
            dac_valid <= in_valid;
            dac_data <= in_data & {32{in_valid}};
        end
    end

endmodule
