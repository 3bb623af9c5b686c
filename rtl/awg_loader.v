module awg_loader (
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        fifo_rst_n,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output reg         s_axis_tready,

    input  wire [4:0]  fifo_level,
    output reg         fifo_write,
    output reg  [64:0] fifo_data
);

    wire active = port_rst_n & fifo_rst_n;
    wire accept = s_axis_tvalid & s_axis_tready;
    reg  in_packet;
    reg  drop;

    // in-packet flag, cleared only by the port's own reset
    always @(posedge clk) begin
        if (!port_rst_n)
            in_packet <= 1'b0;
        else if (accept)
            in_packet <= ~s_axis_tlast;
    end

    // a FIFO reset in mid-packet drops the rest of that packet
    always @(posedge clk) begin
        if (!fifo_rst_n)
            drop <= in_packet & port_rst_n;
        else if (accept & s_axis_tlast)
            drop <= 1'b0;
    end

    // input register
    always @(posedge clk) begin
        if (!active)
            fifo_write <= 1'b0;
        else
            fifo_write <= accept & ~drop;
    end

    always @(posedge clk) begin
        fifo_data <= {s_axis_tlast, s_axis_tdata};
    end

    // ready is registered, so room is kept for the word in the input register and two more
    always @(posedge clk) begin
        if (!active)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= ({1'b0, fifo_level} + {5'd0, fifo_write}) <= 6'd14;
    end

endmodule
