module awg_fifo_async (
    input  wire        load_clk,
    input  wire        load_rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [64:0] write_data,
    output wire [4:0]  write_level,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        read_take,
    output reg         read_valid,
    output reg  [64:0] read_data,
    output wire        read_idle
);

    reg  [4:0] write_pointer;
    reg  [4:0] write_pointer_gray;
    reg  [4:0] read_pointer;
    reg  [4:0] read_pointer_gray;

    // load side pointers
    wire [4:0] read_pointer_gray_load;
    wire [4:0] read_pointer_load;
    wire [4:0] write_pointer_next = write_pointer + 5'd1;

    always @(posedge load_clk) begin
        if (!load_rst_n) begin
            write_pointer <= 5'd0;
            write_pointer_gray <= 5'd0;
        end else if (write_valid) begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk      (load_clk),
        .data_in  (read_pointer_gray),
        .data_out (read_pointer_gray_load)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_gray_to_binary
            assign read_pointer_load[bit_index] = ^read_pointer_gray_load[4:bit_index];
        end
    endgenerate

    assign write_level = write_pointer - read_pointer_load;

    // storage, one clock gate per entry
    wire [65*16-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            localparam [3:0] INDEX = entry;
            wire       entry_clk;
            reg [64:0] entry_data;

            clock_gate u_gate (
                .clk         (load_clk),
                .enable      (write_valid & (write_pointer[3:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= write_data;
            end

            assign storage[65*entry +: 65] = entry_data;
        end
    endgenerate

    // core side pointers and output register
    wire [4:0] write_pointer_gray_core;
    wire [4:0] read_pointer_next = read_pointer + 5'd1;
    wire       storage_empty = read_pointer_gray == write_pointer_gray_core;
    wire       pop = ~storage_empty & (~read_valid | read_take);

    sync_2ff #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk      (core_clk),
        .data_in  (write_pointer_gray),
        .data_out (write_pointer_gray_core)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_pointer <= 5'd0;
            read_pointer_gray <= 5'd0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n)
            read_valid <= 1'b0;
        else if (pop)
            read_valid <= 1'b1;
        else if (read_take)
            read_valid <= 1'b0;
    end

    // read across clocks, qualified by the synchronized write pointer
    always @(posedge core_clk) begin
        if (pop)
            read_data <= storage[65*read_pointer[3:0] +: 65];
    end

    assign read_idle = core_rst_n & storage_empty & ~read_valid;

endmodule
