module awg_cond_unit #(
    parameter CHANNELS = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  meas_valid,
    input  wire [31:0]           meas_result,

    input  wire [5*CHANNELS-1:0] cond_select,
    output wire [CHANNELS-1:0]   cond_bit,
    output wire [CHANNELS-1:0]   cond_valid
);

    // E0 measurement register
    reg        result_valid;
    reg [31:0] result;

    always @(posedge clk) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= meas_valid;
    end

    always @(posedge clk) begin
        result <= meas_result;
    end

    // per-channel select, captured by the channel input register (E1)
    genvar k;
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_select
            reg [4:0] select_index;

            // local copy, so the row-long path from the register file ends in a flop
            always @(posedge clk) begin
                select_index <= cond_select[5*k +: 5];
            end

            assign cond_bit[k] = result[select_index];
            assign cond_valid[k] = result_valid;
        end
    endgenerate

endmodule
