module awg_bank_arbiter (
    input  wire        stream_request,
    input  wire [1:0]  stream_bank,
    input  wire [7:0]  stream_row,
    input  wire        stream_urgent,
    input  wire [3:0]  prefetch_request,
    input  wire [31:0] prefetch_row,
    output wire        stream_grant,
    output wire [3:0]  prefetch_grant,
    output wire [3:0]  bank_read,
    output wire [31:0] bank_read_row
);

    // the stream yields its bank to a prefetch read until its queue runs low
    wire [3:0] stream_select = 4'b0001 << stream_bank;
    wire       contested = |(prefetch_request & stream_select);
    wire [3:0] stream_bank_read = {4{stream_grant}} & stream_select;

    assign stream_grant = stream_request & (stream_urgent | ~contested);
    assign prefetch_grant = prefetch_request & ~stream_bank_read;
    assign bank_read = prefetch_grant | stream_bank_read;

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            assign bank_read_row[8*bank +: 8] = stream_bank_read[bank] ? stream_row : prefetch_row[8*bank +: 8];
        end
    endgenerate

endmodule
