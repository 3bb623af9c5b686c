module awg_wave_mem (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [3:0]   bank_read,
    input  wire [31:0]  bank_read_row,
    input  wire [3:0]   bank_write,
    input  wire [7:0]   write_row,
    input  wire [63:0]  write_data,
    output wire [255:0] bank_read_data
);

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [7:0] row = bank_read[bank] ? bank_read_row[8*bank +: 8] : write_row;

            sram_256x64 u_sram (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .read        (bank_read[bank]),
                .write       (bank_write[bank]),
                .address     (row),
                .write_data  (write_data),
                .read_data   (bank_read_data[64*bank +: 64])
            );
        end
    endgenerate

endmodule
