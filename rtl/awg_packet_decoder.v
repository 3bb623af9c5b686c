module awg_packet_decoder #(
    parameter CHANNELS = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                bus_rst_n,
    input  wire                status_rst_n,

    input  wire                head_valid,
    input  wire [64:0]         head_word,
    input  wire                fifo_idle,
    output wire                head_take,

    output reg  [CHANNELS-1:0] bus_valid,
    output reg                 bus_mem,
    output reg  [9:0]          bus_addr,
    output reg  [63:0]         bus_data,
    input  wire [CHANNELS-1:0] credit_return,
    input  wire [CHANNELS-1:0] write_idle,

    input  wire                cfg_high,
    output reg                 path_empty,
    output reg                 status_path_empty,
    output reg                 status_fifo_empty,
    output reg                 status_decoder_idle,
    output reg  [15:0]         status_packet_count,
    output reg                 error_report
);

    localparam [1:0] STATE_HEADER = 2'd0;
    localparam [1:0] STATE_DATA = 2'd1;
    localparam [1:0] STATE_DROP = 2'd2;
    localparam [4:0] CHANNEL_COUNT = CHANNELS[4:0];

    reg [1:0]  state;
    reg [CHANNELS-1:0] channel_select;
    reg        memory;
    reg [9:0]  address;
    reg [10:0] remaining;
    reg        error_held;
    reg [7:0]  packet_count_low;
    reg [7:0]  packet_count_high;
    reg        packet_count_low_full;
    wire [15:0] packet_count = {packet_count_high, packet_count_low};

    // header check
    wire [63:0] word = head_word[63:0];
    wire        word_last = head_word[64];
    wire [3:0]  header_channel = word[3:0];
    wire [CHANNELS-1:0] header_select;
    wire        header_memory = word[8];
    wire [9:0]  header_start = word[25:16];
    wire [10:0] header_count = word[42:32];
    wire [11:0] header_end = {2'b00, header_start} + {1'b0, header_count};
    wire        header_reserved = (|word[63:43]) | (|word[31:26]) | (|word[15:9]) | (|word[7:4]);
    wire        header_count_bad = (header_count == 11'd0) | (header_count > 11'd1024);
    wire        header_range_bad = header_memory ? (header_end > 12'd128) : (header_end > 12'd1024);
    wire        header_bad = header_reserved | header_count_bad | header_range_bad | ({1'b0, header_channel} >= CHANNEL_COUNT);

    genvar k;
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_header_select
            localparam [3:0] INDEX = k;
            assign header_select[k] = header_channel == INDEX;
        end
    endgenerate

    // credits
    wire [CHANNELS-1:0] credit_available;
    wire [CHANNELS-1:0] credit_full;
    wire [CHANNELS-1:0] issue_select;
    wire                issue;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_credit
            reg  [3:0] credit_count;
            reg        credit_left;
            wire [3:0] credit_up = credit_count + 4'd1;
            wire [3:0] credit_down = credit_count - 4'd1;
            wire       credit_taken = issue_select[k] & ~credit_return[k];
            wire       credit_given = credit_return[k] & ~issue_select[k];

            // the late issue only selects between precomputed values
            always @(posedge clk) begin
                if (!bus_rst_n)
                    credit_count <= 4'd8;
                else if (credit_taken)
                    credit_count <= credit_down;
                else if (credit_given)
                    credit_count <= credit_up;
            end

            always @(posedge clk) begin
                if (!bus_rst_n)
                    credit_left <= 1'b1;
                else if (credit_taken)
                    credit_left <= credit_down != 4'd0;
                else if (credit_given)
                    credit_left <= 1'b1;
            end

            assign credit_available[k] = credit_left;
            assign credit_full[k] = credit_count == 4'd8;
        end
    endgenerate

    // word handling
    wire in_header = state == STATE_HEADER;
    wire in_data = state == STATE_DATA;
    wire last_counted = remaining == 11'd1;

    assign issue = rst_n & bus_rst_n & head_valid & in_data & (|(credit_available & channel_select));
    assign head_take = rst_n & head_valid & (~in_data | issue);

    wire header_error = in_header & head_take & (word_last | header_bad);
    wire data_error = issue & (word_last ^ last_counted);
    wire packet_done = issue & word_last & last_counted;

    assign issue_select = {CHANNELS{issue}} & channel_select;

    always @(posedge clk) begin
        if (!rst_n)
            state <= STATE_HEADER;
        else if (head_take) begin
            case (state)
                STATE_HEADER:
                    if (word_last)
                        state <= STATE_HEADER;
                    else if (header_bad)
                        state <= STATE_DROP;
                    else
                        state <= STATE_DATA;
                STATE_DATA:
                    if (word_last)
                        state <= STATE_HEADER;
                    else if (last_counted)
                        state <= STATE_DROP;
                    else
                        state <= STATE_DATA;
                default:
                    if (word_last)
                        state <= STATE_HEADER;
                    else
                        state <= STATE_DROP;
            endcase
        end
    end

    always @(posedge clk) begin
        if (in_header & head_take) begin
            channel_select <= header_select;
            memory <= header_memory;
            address <= header_start;
            remaining <= header_count;
        end else if (issue) begin
            address <= address + 10'd1;
            remaining <= remaining - 11'd1;
        end
    end

    // write bus launch
    always @(posedge clk) begin
        if (!bus_rst_n)
            bus_valid <= {CHANNELS{1'b0}};
        else
            bus_valid <= issue_select;
    end

    always @(posedge clk) begin
        if (!bus_rst_n) begin
            bus_mem <= 1'b0;
            bus_addr <= 10'd0;
        end else begin
            bus_mem <= memory;
            bus_addr <= address;
        end
    end

    always @(posedge clk) begin
        bus_data <= word;
    end

    // malformed-packet report to the register file's flag
    //
    // the report loads only while cfg_clk is high and so is seen by exactly one cfg edge.
    // a packet that ends in the other half of the cycle waits in error_held.
    wire packet_error = header_error | data_error;

    always @(posedge clk) begin
        if (!status_rst_n)
            error_held <= 1'b0;
        else if (cfg_high)
            error_held <= 1'b0;
        else if (packet_error)
            error_held <= 1'b1;
    end

    always @(posedge clk) begin
        if (!status_rst_n)
            error_report <= 1'b0;
        else if (cfg_high)
            error_report <= packet_error | error_held;
    end

    // completed-packet counter, split to keep the carry chain short
    always @(posedge clk) begin
        if (!status_rst_n) begin
            packet_count_low <= 8'd0;
            packet_count_low_full <= 1'b0;
        end else if (packet_done) begin
            packet_count_low <= packet_count_low + 8'd1;
            packet_count_low_full <= packet_count_low == 8'hFE;
        end
    end

    always @(posedge clk) begin
        if (!status_rst_n)
            packet_count_high <= 8'd0;
        else if (packet_done & packet_count_low_full)
            packet_count_high <= packet_count_high + 8'd1;
    end

    // write path state for the start control
    wire decoder_idle = rst_n & in_header;
    wire path_empty_now = fifo_idle & decoder_idle & (&credit_full) & (&write_idle);

    always @(posedge clk) begin
        if (!bus_rst_n)
            path_empty <= 1'b0;
        else
            path_empty <= path_empty_now;
    end

    // status for the register file, loaded only while cfg_clk is high
    always @(posedge clk) begin
        if (!bus_rst_n) begin
            status_path_empty <= 1'b0;
            status_fifo_empty <= 1'b0;
            status_decoder_idle <= 1'b0;
        end else if (cfg_high) begin
            status_path_empty <= path_empty_now;
            status_fifo_empty <= fifo_idle;
            status_decoder_idle <= decoder_idle;
        end
    end

    always @(posedge clk) begin
        if (!status_rst_n)
            status_packet_count <= 16'd0;
        else if (cfg_high)
            status_packet_count <= packet_count;
    end

endmodule
