module awg_write_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        port_valid,
    input  wire        in_valid,
    input  wire        in_mem,
    input  wire [9:0]  in_addr,
    input  wire [63:0] in_data,
    input  wire [3:0]  bank_busy,
    input  wire        desc_busy,
    output wire [3:0]  bank_write,
    output wire        desc_write,
    output wire [9:0]  write_addr,
    output wire [63:0] write_data,
    output reg         credit,
    output reg         idle
);

    wire [74:0] entry [0:7];
    reg  [2:0]  head;
    reg  [2:0]  tail;
    reg  [3:0]  count;

    wire [74:0] head_entry = entry[head];
    wire        head_mem = head_entry[74];
    wire        queue_valid = count != 4'd0;

    // retire the head when its memory has no read in this cycle
    wire        target_busy = head_mem ? desc_busy : bank_busy[write_addr[1:0]];
    wire        retire = queue_valid & ~target_busy;
    wire [3:0]  bank_select = 4'b0001 << write_addr[1:0];
    wire [3:0]  count_next = count + {3'd0, in_valid} - {3'd0, retire};

    assign write_addr = head_entry[73:64];
    assign write_data = head_entry[63:0];
    assign bank_write = {4{retire & ~head_mem}} & bank_select;
    assign desc_write = retire & head_mem;

    // each entry loads on its own gated clock
    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            wire entry_clk;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (in_valid & (tail == slot)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            reg  [74:0] held;

            always @(posedge entry_clk) begin
                held <= {in_mem, in_addr, in_data};
            end

            assign entry[slot] = held;
        end
    endgenerate

    // wr_idle also covers the write that is entering the input register in this cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
            credit <= 1'b0;
            idle <= 1'b1;
        end else begin
            if (in_valid)
                tail <= tail + 3'd1;
            if (retire)
                head <= head + 3'd1;
            count <= count_next;
            credit <= retire;
            idle <= ~port_valid & (count_next == 4'd0);
        end
    end

endmodule
