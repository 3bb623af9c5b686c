module awg_stream_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         flush,
    input  wire         load,
    input  wire [255:0] load_words,
    input  wire [10:0]  load_length,
    input  wire         enable,
    input  wire [9:0]   segment_start,
    input  wire [10:0]  segment_length,
    input  wire         segment_wait,
    input  wire         pop,
    output wire         request,
    output wire [1:0]   request_bank,
    output wire [7:0]   request_row,
    output wire         urgent,
    input  wire         grant,
    input  wire [255:0] bank_read_data,
    output wire [63:0]  head_word
);

    wire [63:0] slot [0:7];
    reg  [7:0]  slot_valid;
    reg  [2:0]  head;
    reg  [2:0]  tail;
    reg  [3:0]  count;
    reg  [10:0] offset;
    reg         replay;

    // reads in flight, three stages to the bank capture register
    reg  [2:0]  tag_valid;
    reg  [1:0]  tag_bank [0:2];
    reg  [2:0]  tag_slot [0:2];

    // next word of the segment in play order
    wire [9:0]  address = segment_start + offset[9:0];
    wire [10:0] offset_next = offset + 11'd1;
    wire        more = ~replay & (segment_wait | (offset < segment_length));

    assign request = enable & more & (count < 4'd8);
    assign request_bank = address[1:0];
    assign request_row = address[9:2];

    // at three words the next read must go out at once, since it takes four cycles to reach the
    // queue. Above that the stream lets a successor fetch have the bank first.
    assign urgent = count < 4'd4;

    assign head_word = slot[head];

    // the first four words come from the successor buffer, and word 0 has been played by then.
    // a wait segment of four words or fewer replays from the queue and never reads a bank.
    wire        short = load_length < 11'd5;
    wire [2:0]  load_words_kept = short ? load_length[2:0] : 3'd4;
    wire        load_replay = short & segment_wait;
    wire [2:0]  load_head = (load_length == 11'd1) ? 3'd0 : 3'd1;
    wire [10:0] load_offset = short ? load_length : 11'd4;
    wire [7:0]  load_mask = (load_words_kept == 3'd4) ? 8'b0000_1111 :
                            (load_words_kept == 3'd3) ? 8'b0000_0111 :
                            (load_words_kept == 3'd2) ? 8'b0000_0011 : 8'b0000_0001;
    wire [2:0]  replay_last = segment_length[2:0] - 3'd1;
    wire [2:0]  head_next = (replay && head == replay_last) ? 3'd0 : head + 3'd1;

    wire        issue = grant & ~flush;
    wire        landing = tag_valid[2] & ~flush;
    wire [7:0]  land_mask = {7'd0, landing} << tag_slot[2];
    wire [7:0]  pop_mask = {7'd0, pop & ~replay} << head;

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
            offset <= 11'd0;
            replay <= 1'b0;
            slot_valid <= 8'd0;
            tag_valid <= 3'd0;
        end else if (flush) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 4'd0;
            replay <= 1'b0;
            slot_valid <= 8'd0;
            tag_valid <= 3'd0;
        end else if (load) begin
            head <= load_head;
            tail <= load_words_kept;
            count <= {1'b0, load_words_kept} - 4'd1;
            offset <= load_offset;
            replay <= load_replay;
            slot_valid <= load_mask;
            tag_valid <= 3'd0;
        end else begin
            if (issue)
                tail <= tail + 3'd1;
            if (pop)
                head <= head_next;
            count <= count + {3'd0, issue} - {3'd0, pop & ~replay};
            if (issue)
                offset <= (segment_wait && offset_next == segment_length) ? 11'd0 : offset_next;
            slot_valid <= (slot_valid | land_mask) & ~pop_mask;
            tag_valid <= {tag_valid[1:0], issue};
        end
    end

    always @(posedge clk) begin
        tag_bank[0] <= request_bank;
        tag_bank[1] <= tag_bank[0];
        tag_bank[2] <= tag_bank[1];
        tag_slot[0] <= tail;
        tag_slot[1] <= tag_slot[0];
        tag_slot[2] <= tag_slot[1];
    end

    // words are written even in a flush cycle, because the cleared valid bits make them dead.
    // each slot loads on its own gated clock.
    wire [63:0] land_word = bank_read_data[64*tag_bank[2] +: 64];

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_slot
            wire from_buffer = load & (index < 4);
            wire slot_clk;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (from_buffer | (tag_valid[2] & (tag_slot[2] == index))),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            reg  [63:0] word;

            if (index < 4) begin : g_first
                always @(posedge slot_clk) begin
                    word <= from_buffer ? load_words[64*index +: 64] : land_word;
                end
            end else begin : g_later
                always @(posedge slot_clk) begin
                    word <= land_word;
                end
            end

            assign slot[index] = word;
        end
    endgenerate

endmodule
