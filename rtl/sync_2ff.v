module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    (* async_reg = "true" *) reg [WIDTH-1:0] metastable;
    (* async_reg = "true" *) reg [WIDTH-1:0] synchronized;

    always @(posedge clk) begin
        metastable <= data_in;
        synchronized <= metastable;
    end

    assign data_out = synchronized;

endmodule
