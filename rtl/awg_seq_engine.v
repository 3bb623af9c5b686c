module awg_seq_engine (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         start,
    input  wire         stop,
    input  wire [6:0]   start_pointer,
    input  wire         cond_valid,
    input  wire         cond_bit,
    output reg          running,
    output reg          error,
    output wire         datapath_enable,
    output wire         desc_read,
    output wire [6:0]   desc_read_index,
    input  wire [61:0]  desc_read_data,
    output wire [3:0]   bank_read,
    output wire [31:0]  bank_read_row,
    input  wire [255:0] bank_read_data,
    output reg          sample_valid,
    output reg  [31:0]  sample_data,
    output reg  [23:0]  sample_gain
);

    // at_boundary, current_wait and playing are only set while running, so a branch needs
    // no more than the absence of a control pulse
    wire restart = start & ~stop;
    wire active = ~start & ~stop;

    // current segment
    reg  [9:0]  current_start;
    reg  [10:0] current_length;
    reg  [23:0] current_gain;
    reg  [6:0]  current_next;
    reg  [6:0]  current_taken;
    reg  [2:0]  current_code;
    reg  [10:0] pass_last;
    reg  [11:0] play_length;
    reg         current_wait;

    // play position and the ages that gate a cut-over
    reg  [10:0] position;
    reg  [4:0]  age;
    reg  [4:0]  predecessor_age;
    reg         at_boundary;
    reg         playing;
    reg         load_pending;
    reg  [5:0]  load_select;

    // result state
    reg         fresh;
    reg         held;

    reg  [2:0]  drain;

    wire [9:0]   load_start;
    wire [23:0]  load_gain;
    wire [31:0]  load_second_sample;
    wire [255:0] load_words;
    wire [35:0]  role_select;
    wire [5:0]   role_wait;
    wire [5:0]   role_bad;
    wire [191:0] first_sample;
    wire [143:0] first_gain;
    wire [167:0] buffer_links;
    wire [3:0]   word_request;
    wire [31:0]  word_request_row;
    wire [3:0]   word_grant;
    wire         stream_request;
    wire [1:0]   stream_bank;
    wire [7:0]   stream_row;
    wire         stream_urgent;
    wire         stream_grant;
    wire [63:0]  head_word;

    // pass of the segment that became current, set up in the cycle after
    wire [11:0] next_play_length = {current_length, 1'b0};
    wire [9:0]  last_word = current_length[9:0] - 10'd1;
    wire [10:0] next_pass_last = (current_length < 11'd8) ? 11'd15 : {last_word, 1'b1};

    // branch decision
    wire        result_valid;
    wire        result_bit;
    wire        advance;
    wire        halt;
    wire        bad;
    wire        use_result;
    wire        chosen_wait;
    wire [5:0]  chosen_role;
    wire [5:0]  chosen_select;

    awg_branch_select u_branch_select (
        .active        (active),
        .at_boundary   (at_boundary),
        .code          (current_code),
        .current_wait  (current_wait),
        .cut_allowed   (predecessor_age[4]),
        .pass_allowed  (age[4]),
        .role_wait     (role_wait),
        .role_bad      (role_bad),
        .role_select   (role_select),
        .fresh         (fresh),
        .held          (held),
        .cond_valid    (cond_valid),
        .cond_bit      (cond_bit),
        .result_valid  (result_valid),
        .result_bit    (result_bit),
        .advance       (advance),
        .halt          (halt),
        .bad           (bad),
        .use_result    (use_result),
        .chosen_wait   (chosen_wait),
        .chosen_role   (chosen_role),
        .chosen_select (chosen_select)
    );

    // successor buffers
    wire uses_next = running & ~start & ~stop & (current_code != 3'd3);
    wire uses_taken = running & ~start & ~stop & ((current_code == 3'd1) | (current_code == 3'd2) | (current_code == 3'd4));

    awg_prefetch u_prefetch (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .clear              (start | stop),
        .need_next          (restart | uses_next),
        .need_taken         (uses_taken),
        .current_next       (restart ? start_pointer : current_next),
        .current_taken      (current_taken),
        .advance            (advance),
        .halt               (halt),
        .chosen_role        (chosen_role),
        .desc_read          (desc_read),
        .desc_read_index    (desc_read_index),
        .desc_read_data     (desc_read_data),
        .word_request       (word_request),
        .word_request_row   (word_request_row),
        .word_grant         (word_grant),
        .bank_read_data     (bank_read_data),
        .role_select        (role_select),
        .role_wait          (role_wait),
        .role_bad           (role_bad),
        .first_sample       (first_sample),
        .first_gain         (first_gain),
        .buffer_links       (buffer_links),
        .load_select        (load_select),
        .load_start         (load_start),
        .load_gain          (load_gain),
        .load_second_sample (load_second_sample),
        .load_words         (load_words)
    );

    // words of the current segment after the first four
    awg_stream_queue u_stream_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .flush          (start | stop | advance | halt),
        .load           (load_pending),
        .load_words     (load_words),
        .load_length    (current_length),
        .enable         (running & ~load_pending & ~start & ~stop),
        .segment_start  (current_start),
        .segment_length (current_length),
        .segment_wait   (current_wait),
        .pop            (playing & position[0] & ~load_pending),
        .request        (stream_request),
        .request_bank   (stream_bank),
        .request_row    (stream_row),
        .urgent         (stream_urgent),
        .grant          (stream_grant),
        .bank_read_data (bank_read_data),
        .head_word      (head_word)
    );

    awg_bank_arbiter u_bank_arbiter (
        .stream_request   (stream_request),
        .stream_bank      (stream_bank),
        .stream_row       (stream_row),
        .stream_urgent    (stream_urgent),
        .prefetch_request (word_request),
        .prefetch_row     (word_request_row),
        .stream_grant     (stream_grant),
        .prefetch_grant   (word_grant),
        .bank_read        (bank_read),
        .bank_read_row    (bank_read_row)
    );

    // sequencing
    wire        pass_end = position == pass_last;
    wire [10:0] position_next = pass_end ? 11'd0 : position + 11'd1;
    wire [4:0]  age_next = age[4] ? age : age + 5'd1;
    wire [4:0]  predecessor_age_next = predecessor_age[4] ? predecessor_age : predecessor_age + 5'd1;
    wire        level_one = chosen_role[0] | chosen_role[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            error <= 1'b0;
            current_wait <= 1'b0;
            position <= 11'd0;
            age <= 5'd0;
            predecessor_age <= 5'd0;
            at_boundary <= 1'b0;
            playing <= 1'b0;
            load_pending <= 1'b0;
            load_select <= 6'd0;
        end else if (stop) begin
            running <= 1'b0;
            current_wait <= 1'b0;
            at_boundary <= 1'b0;
            playing <= 1'b0;
            load_pending <= 1'b0;
        end else if (restart) begin
            // the start segment is entered through a boundary 13 cycles later
            running <= 1'b1;
            error <= 1'b0;
            current_wait <= 1'b0;
            position <= 11'd4;
            age <= 5'd4;
            predecessor_age <= 5'd0;
            at_boundary <= 1'b0;
            playing <= 1'b0;
            load_pending <= 1'b0;
        end else if (halt) begin
            running <= 1'b0;
            error <= error | bad;
            current_wait <= 1'b0;
            at_boundary <= 1'b0;
            playing <= 1'b0;
            load_pending <= 1'b0;
        end else if (advance) begin
            current_wait <= chosen_wait;
            position <= 11'd1;
            age <= 5'd1;
            predecessor_age <= level_one ? age_next : 5'd1;
            at_boundary <= 1'b0;
            playing <= 1'b1;
            load_pending <= 1'b1;
            load_select <= chosen_select;
        end else if (load_pending) begin
            // position 1 never ends a pass, and position 2 plays when the segment has two words
            position <= 11'd2;
            age <= age_next;
            predecessor_age <= predecessor_age_next;
            at_boundary <= 1'b0;
            playing <= current_length != 11'd1;
            load_pending <= 1'b0;
        end else if (running) begin
            position <= position_next;
            age <= age_next;
            predecessor_age <= predecessor_age_next;
            at_boundary <= ~current_wait & pass_end;
            playing <= {1'b0, position_next} < play_length;
        end
    end

    // code, length and links follow the branch at once, start and gain a cycle later
    reg  [27:0] chosen_links;
    integer     link_index;

    always @* begin
        chosen_links = 28'd0;
        for (link_index = 0; link_index < 6; link_index = link_index + 1)
            chosen_links = chosen_links | ({28{chosen_select[link_index]}} & buffer_links[28*link_index +: 28]);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            current_code <= 3'd0;
            current_length <= 11'd0;
            pass_last <= 11'd15;
            play_length <= 12'd0;
        end else if (restart) begin
            current_code <= 3'd0;
            current_length <= 11'd0;
            pass_last <= 11'd15;
            play_length <= 12'd0;
        end else if (advance) begin
            current_code <= chosen_links[27:25];
            current_length <= chosen_links[10:0];
        end else if (load_pending) begin
            pass_last <= next_pass_last;
            play_length <= next_play_length;
        end
    end

    always @(posedge clk) begin
        if (restart) begin
            current_next <= start_pointer;
        end else if (advance) begin
            current_next <= chosen_links[17:11];
            current_taken <= chosen_links[24:18];
        end
    end

    always @(posedge clk) begin
        if (load_pending) begin
            current_start <= load_start;
            current_gain <= load_gain;
        end
    end

    // results seen while stopped, or before a start, never count as fresh
    always @(posedge clk) begin
        if (!rst_n) begin
            fresh <= 1'b0;
            held <= 1'b0;
        end else begin
            fresh <= ~restart & result_valid & ~use_result;
            held <= result_bit;
        end
    end

    // keep the datapath clock until the last sample has left the gain pipeline
    always @(posedge clk) begin
        if (!rst_n)
            drain <= 3'd0;
        else if (running)
            drain <= 3'd4;
        else if (drain != 3'd0)
            drain <= drain - 3'd1;
    end

    assign datapath_enable = restart | running | (drain != 3'd0);

    // E2 sample register
    wire [31:0] stream_sample = position[0] ? head_word[63:32] : head_word[31:0];
    wire [31:0] continue_sample = load_pending ? load_second_sample : stream_sample;
    wire [23:0] continue_gain = load_pending ? load_gain : current_gain;
    wire        take_continue = active & playing & ~advance & ~halt;

    reg  [31:0] branch_sample;
    reg  [23:0] branch_gain;
    integer     buffer_index;

    always @* begin
        branch_sample = 32'd0;
        branch_gain = 24'd0;
        for (buffer_index = 0; buffer_index < 6; buffer_index = buffer_index + 1) begin
            branch_sample = branch_sample | ({32{chosen_select[buffer_index]}} & first_sample[32*buffer_index +: 32]);
            branch_gain = branch_gain | ({24{chosen_select[buffer_index]}} & first_gain[24*buffer_index +: 24]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= advance | take_continue;
    end

    always @(posedge gated_clk) begin
        sample_data <= ({32{take_continue}} & continue_sample) | branch_sample;
        sample_gain <= ({24{take_continue}} & continue_gain) | branch_gain;
    end

endmodule
