module sram_128x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        read,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    reg         chip_enable;
    reg         write_enable;
    reg  [6:0]  address_q;
    reg  [63:0] write_data_q;
    reg         read_in_macro;
    wire [63:0] macro_data;

    // input registers at the macro pins
    always @(posedge clk) begin
        if (!rst_n) begin
            chip_enable <= 1'b0;
            write_enable <= 1'b0;
            read_in_macro <= 1'b0;
        end else begin
            chip_enable <= read | write;
            write_enable <= write;
            read_in_macro <= chip_enable & ~write_enable;
        end
    end

    // address and data load in every cycle, since the macro ignores them without chip enable
    always @(posedge clk) begin
        address_q <= address;
        write_data_q <= write_data;
    end

    // the macro output is unknown after a cycle without a read, so capture only read cycles
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_in_macro),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= macro_data;
    end

    fakeram7_128x64 u_macro (
        .rd_out  (macro_data),
        .addr_in (address_q),
        .we_in   (write_enable),
        .wd_in   (write_data_q),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
