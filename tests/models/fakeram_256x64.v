module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0] memory [0:255];

    // power-up contents are zero so that reads of unwritten words stay known
    integer row;
    initial begin
        for (row = 0; row < 256; row = row + 1)
            memory[row] = 64'd0;
        rd_out = 64'd0;
    end

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
    end

endmodule
