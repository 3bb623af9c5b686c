module awg_desc_mem (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        read,
    input  wire [6:0]  read_index,
    input  wire        write,
    input  wire [6:0]  write_index,
    input  wire [63:0] write_data,
    output wire [61:0] read_data
);

    wire [6:0] index = read ? read_index : write_index;

    // descriptor bits 63:62 are reserved and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_data = word[61:0];

    sram_128x64 u_sram (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .read        (read),
        .write       (write),
        .address     (index),
        .write_data  (write_data),
        .read_data   (word)
    );

endmodule
