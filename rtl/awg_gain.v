module awg_gain (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_sample,
    input  wire [23:0] in_gain,
    output reg         out_valid,
    output reg  [31:0] out_data
);

    reg        valid_e3;
    reg        valid_e4;
    reg        valid_e5;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_e3 <= 1'b0;
            valid_e4 <= 1'b0;
            valid_e5 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_e3 <= in_valid;
            valid_e4 <= valid_e3;
            valid_e5 <= valid_e4;
            out_valid <= valid_e5;
        end
    end

    // E3: each 16x12 product is split at gain bits 4 and 8 into three 16x4 partial products
    wire signed [15:0] envelope_i = in_sample[15:0];
    wire signed [15:0] envelope_q = in_sample[31:16];
    wire [11:0]        gain_i = in_gain[11:0];
    wire [11:0]        gain_q = in_gain[23:12];

    reg [19:0] ii_high;
    reg [19:0] ii_middle;
    reg [19:0] ii_low;
    reg [19:0] qq_high;
    reg [19:0] qq_middle;
    reg [19:0] qq_low;
    reg [19:0] iq_high;
    reg [19:0] iq_middle;
    reg [19:0] iq_low;
    reg [19:0] qi_high;
    reg [19:0] qi_middle;
    reg [19:0] qi_low;

    always @(posedge gated_clk) begin
        ii_high <= signed_part(envelope_i, gain_i[11:8]);
        ii_middle <= unsigned_part(envelope_i, gain_i[7:4]);
        ii_low <= unsigned_part(envelope_i, gain_i[3:0]);
        qq_high <= signed_part(envelope_q, gain_q[11:8]);
        qq_middle <= unsigned_part(envelope_q, gain_q[7:4]);
        qq_low <= unsigned_part(envelope_q, gain_q[3:0]);
        iq_high <= signed_part(envelope_i, gain_q[11:8]);
        iq_middle <= unsigned_part(envelope_i, gain_q[7:4]);
        iq_low <= unsigned_part(envelope_i, gain_q[3:0]);
        qi_high <= signed_part(envelope_q, gain_i[11:8]);
        qi_middle <= unsigned_part(envelope_q, gain_i[7:4]);
        qi_low <= unsigned_part(envelope_q, gain_i[3:0]);
    end

    function [19:0] signed_part;
        input signed [15:0] envelope;
        input signed [3:0]  digit;
        begin
            signed_part = envelope * digit;
        end
    endfunction

    function [19:0] unsigned_part;
        input signed [15:0] envelope;
        input        [3:0]  digit;
        reg   signed [4:0]  positive;
        begin
            positive = {1'b0, digit};
            unsigned_part = envelope * positive;
        end
    endfunction

    // E4: full products
    reg signed [27:0] product_ii;
    reg signed [27:0] product_qq;
    reg signed [27:0] product_iq;
    reg signed [27:0] product_qi;

    always @(posedge gated_clk) begin
        product_ii <= combine(ii_high, ii_middle, ii_low);
        product_qq <= combine(qq_high, qq_middle, qq_low);
        product_iq <= combine(iq_high, iq_middle, iq_low);
        product_qi <= combine(qi_high, qi_middle, qi_low);
    end

    function [27:0] combine;
        input [19:0] high;
        input [19:0] middle;
        input [19:0] low;
        begin
            combine = {high, 8'd0} + {{4{middle[19]}}, middle, 4'd0} + {{8{low[19]}}, low};
        end
    endfunction

    // E5: complex sums
    reg signed [28:0] sum_i;
    reg signed [28:0] sum_q;

    always @(posedge gated_clk) begin
        sum_i <= product_ii - product_qq;
        sum_q <= product_iq + product_qi;
    end

    // E6: round half up at bit 11 and saturate
    wire signed [28:0] rounded_i = (sum_i + 29'sd1024) >>> 11;
    wire signed [28:0] rounded_q = (sum_q + 29'sd1024) >>> 11;

    always @(posedge gated_clk) begin
        out_data[15:0] <= saturate(rounded_i);
        out_data[31:16] <= saturate(rounded_q);
    end

    function [15:0] saturate;
        input signed [28:0] value;
        begin
            if (value > 29'sd32767)
                saturate = 16'h7fff;
            else if (value < -29'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
