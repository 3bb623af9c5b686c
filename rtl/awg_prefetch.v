module awg_prefetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         clear,
    input  wire         need_next,
    input  wire         need_taken,
    input  wire [6:0]   current_next,
    input  wire [6:0]   current_taken,

    input  wire         advance,
    input  wire         halt,
    input  wire [5:0]   chosen_role,

    output wire         desc_read,
    output wire [6:0]   desc_read_index,
    input  wire [61:0]  desc_read_data,

    output wire [3:0]   word_request,
    output wire [31:0]  word_request_row,
    input  wire [3:0]   word_grant,
    input  wire [255:0] bank_read_data,

    output wire [35:0]  role_select,
    output reg  [5:0]   role_wait,
    output reg  [5:0]   role_bad,
    output wire [191:0] first_sample,
    output wire [143:0] first_gain,
    output wire [167:0] buffer_links,

    input  wire [5:0]   load_select,
    output wire [9:0]   load_start,
    output wire [23:0]  load_gain,
    output wire [31:0]  load_second_sample,
    output wire [255:0] load_words
);

    localparam N = 0;
    localparam T = 1;
    localparam NN = 2;
    localparam NT = 3;
    localparam TN = 4;
    localparam TT = 5;

    genvar buffer;
    genvar bank;
    genvar role;

    // role map: N, T, NN, NT, TN, TT, each with a one-hot buffer
    reg  [5:0]  role_allocated;
    reg  [35:0] role_buffer;

    wire [5:0]  base_allocated = clear ? 6'd0 : role_allocated;

    // buffer state seen from outside the buffer blocks
    wire [11:0]  generation;
    wire [4:0]   used;
    wire [5:0]   desc_ready;
    wire [5:0]   desc_valid_next;
    wire [5:0]   wait_next;
    wire [5:0]   bad_next;
    wire [61:0]  desc_view [0:5];
    wire [61:0]  desc_stored [0:5];
    wire [255:0] words_stored [0:5];
    wire [23:0]  word_wanted;
    wire [7:0]   row_base [0:5];
    wire [7:0]   row_next [0:5];
    wire [1:0]   start_bank [0:5];
    wire [5:0]   grant_select [0:3];

    // descriptor read tags
    reg  [2:0]  desc_tag_valid;
    reg  [2:0]  desc_tag_buffer [0:2];
    reg  [1:0]  desc_tag_generation [0:2];

    // word read tags, one set per bank
    wire [3:0]  word_land_valid;
    wire [11:0] word_land_buffer;
    wire [7:0]  word_land_generation;

    // level one descriptors, taking a descriptor that lands in this cycle
    reg  [16:0] next_links;
    reg  [16:0] taken_links;
    integer     look;

    always @* begin
        next_links = 17'd0;
        taken_links = 17'd0;
        for (look = 0; look < 6; look = look + 1) begin
            next_links = next_links | ({17{role_buffer[6*N + look]}} & desc_view[look][61:45]);
            taken_links = taken_links | ({17{role_buffer[6*T + look]}} & desc_view[look][61:45]);
        end
    end

    wire        next_is_wait = base_allocated[N] & |(role_buffer[6*N +: 6] & desc_ready) & (next_links[16:14] == 3'd4);
    wire        taken_is_wait = base_allocated[T] & |(role_buffer[6*T +: 6] & desc_ready) & (taken_links[16:14] == 3'd4);

    // roles that need a buffer and the pointer each one fetches
    wire [5:0]  need = {taken_is_wait, taken_is_wait, next_is_wait, next_is_wait, need_taken, need_next};
    wire [41:0] pointer = {taken_links[13:0], next_links[13:0], current_taken, current_next};
    wire [5:0]  pending = need & ~base_allocated;

    // one allocation per cycle, since the descriptor memory has one port
    wire [2:0]  role_pick = pending[0] ? 3'd0 :
                            pending[1] ? 3'd1 :
                            pending[2] ? 3'd2 :
                            pending[3] ? 3'd3 :
                            pending[4] ? 3'd4 : 3'd5;
    // the last buffer is free whenever the first five are taken and a role is still pending
    wire [4:0]  taken_buffers = clear ? 5'd0 : used;
    wire [2:0]  buffer_pick = ~taken_buffers[0] ? 3'd0 :
                              ~taken_buffers[1] ? 3'd1 :
                              ~taken_buffers[2] ? 3'd2 :
                              ~taken_buffers[3] ? 3'd3 :
                              ~taken_buffers[4] ? 3'd4 : 3'd5;
    wire        allocate = |pending;
    wire [5:0]  pick_onehot = {6{allocate}} & (6'd1 << role_pick);
    wire [5:0]  allocated_onehot = {6{allocate}} & (6'd1 << buffer_pick);
    wire [1:0]  pick_generation = generation[2*buffer_pick +: 2] + 2'd1;

    assign desc_read = allocate;
    assign desc_read_index = pointer[7*role_pick +: 7];

    // roles after this allocation, with the flags they will have if no branch is taken
    wire [5:0]  post_allocated = base_allocated | pick_onehot;
    wire [35:0] post_buffer;
    wire [5:0]  post_wait;
    wire [5:0]  post_bad;

    generate
        for (role = 0; role < 6; role = role + 1) begin : g_role
            wire [5:0] buffer_onehot = pick_onehot[role] ? allocated_onehot : role_buffer[6*role +: 6];

            assign post_buffer[6*role +: 6] = buffer_onehot;
            assign post_wait[role] = post_allocated[role] & |(buffer_onehot & desc_valid_next & wait_next);
            assign post_bad[role] = post_allocated[role] & |(buffer_onehot & desc_valid_next & bad_next);
        end
    endgenerate

    assign role_select = role_buffer;

    // after an advance to N or T its two successors become the new N and T. The flags are
    // registered per role so that the branch select starts from flip-flops.
    always @(posedge clk) begin
        if (!rst_n) begin
            role_allocated <= 6'd0;
            role_buffer <= 36'd0;
            role_wait <= 6'd0;
            role_bad <= 6'd0;
        end else if (halt) begin
            role_allocated <= 6'd0;
            role_wait <= 6'd0;
            role_bad <= 6'd0;
        end else if (advance && chosen_role[N]) begin
            role_allocated <= {4'd0, post_allocated[NT], post_allocated[NN]};
            role_buffer[6*N +: 6] <= post_buffer[6*NN +: 6];
            role_buffer[6*T +: 6] <= post_buffer[6*NT +: 6];
            role_wait <= {4'd0, post_wait[NT], post_wait[NN]};
            role_bad <= {4'd0, post_bad[NT], post_bad[NN]};
        end else if (advance && chosen_role[T]) begin
            role_allocated <= {4'd0, post_allocated[TT], post_allocated[TN]};
            role_buffer[6*N +: 6] <= post_buffer[6*TN +: 6];
            role_buffer[6*T +: 6] <= post_buffer[6*TT +: 6];
            role_wait <= {4'd0, post_wait[TT], post_wait[TN]};
            role_bad <= {4'd0, post_bad[TT], post_bad[TN]};
        end else if (advance) begin
            role_allocated <= 6'd0;
            role_wait <= 6'd0;
            role_bad <= 6'd0;
        end else begin
            role_allocated <= post_allocated;
            role_buffer <= post_buffer;
            role_wait <= post_wait;
            role_bad <= post_bad;
        end
    end

    // buffers that stay in use after an advance to N or T
    wire [5:0]  keep_after_next = ({6{post_allocated[NN]}} & post_buffer[6*NN +: 6])
                                | ({6{post_allocated[NT]}} & post_buffer[6*NT +: 6]);
    wire [5:0]  keep_after_taken = ({6{post_allocated[TN]}} & post_buffer[6*TN +: 6])
                                 | ({6{post_allocated[TT]}} & post_buffer[6*TT +: 6]);

    // descriptor read pipeline, aligned with the memory capture register
    always @(posedge clk) begin
        if (!rst_n)
            desc_tag_valid <= 3'd0;
        else
            desc_tag_valid <= {desc_tag_valid[1:0], allocate};
    end

    always @(posedge clk) begin
        desc_tag_buffer[0] <= buffer_pick;
        desc_tag_buffer[1] <= desc_tag_buffer[0];
        desc_tag_buffer[2] <= desc_tag_buffer[1];
        desc_tag_generation[0] <= pick_generation;
        desc_tag_generation[1] <= desc_tag_generation[0];
        desc_tag_generation[2] <= desc_tag_generation[1];
    end

    // buffers
    generate
        for (buffer = 0; buffer < 6; buffer = buffer + 1) begin : g_buffer
            reg  [1:0]  generation_q;
            reg         desc_valid_q;
            reg  [3:0]  word_requested;
            reg  [3:0]  word_valid;
            reg         wait_q;
            reg         bad_q;
            reg         used_q;
            reg         landing_q;
            reg  [61:0] desc;
            wire [63:0] word [0:3];

            wire        allocated_here = allocated_onehot[buffer];
            wire [1:0]  generation_next = allocated_here ? generation_q + 2'd1 : generation_q;
            wire [3:0]  granted;
            wire [3:0]  landed;

            for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_slot
                assign granted[bank] = word_grant[bank] & grant_select[bank][buffer];
                assign landed[bank] = word_land_valid[bank] & (word_land_buffer[3*bank +: 3] == buffer)
                                    & (word_land_generation[2*bank +: 2] == generation_q);
                assign words_stored[buffer][64*bank +: 64] = word[bank];
                assign word_wanted[4*buffer + bank] = used_q & desc_ready[buffer] & ~word_requested[bank];
            end

            if (buffer < 5) begin : g_used
                assign used[buffer] = used_q;
            end

            assign generation[2*buffer +: 2] = generation_q;
            assign desc_ready[buffer] = desc_valid_q | landing_q;
            assign desc_valid_next[buffer] = ~allocated_here & (desc_valid_q | landing_q);
            assign wait_next[buffer] = landing_q ? (desc_read_data[61:59] == 3'd4) : wait_q;
            assign bad_next[buffer] = landing_q ? ((desc_read_data[61:59] > 3'd4) | (desc_read_data[20:10] == 11'd0)) : bad_q;
            assign desc_view[buffer] = landing_q ? desc_read_data : desc;
            assign desc_stored[buffer] = desc;
            assign row_base[buffer] = desc_view[buffer][9:2];
            assign row_next[buffer] = desc_view[buffer][9:2] + 8'd1;
            assign start_bank[buffer] = desc_view[buffer][1:0];

            always @(posedge clk) begin
                if (!rst_n) begin
                    generation_q <= 2'd0;
                    desc_valid_q <= 1'b0;
                    word_requested <= 4'd0;
                    word_valid <= 4'd0;
                end else if (allocated_here) begin
                    generation_q <= generation_q + 2'd1;
                    desc_valid_q <= 1'b0;
                    word_requested <= 4'd0;
                    word_valid <= 4'd0;
                end else begin
                    desc_valid_q <= desc_valid_q | landing_q;
                    word_requested <= word_requested | granted;
                    word_valid <= word_valid | landed;
                end
            end

            // the descriptor for this buffer and generation reaches the capture register next cycle
            always @(posedge clk) begin
                if (!rst_n)
                    landing_q <= 1'b0;
                else
                    landing_q <= desc_tag_valid[1] & (desc_tag_buffer[1] == buffer)
                               & (desc_tag_generation[1] == generation_next);
            end

            always @(posedge clk) begin
                if (!rst_n)
                    used_q <= 1'b0;
                else if (halt)
                    used_q <= 1'b0;
                else if (advance && chosen_role[N])
                    used_q <= keep_after_next[buffer];
                else if (advance && chosen_role[T])
                    used_q <= keep_after_taken[buffer];
                else if (advance)
                    used_q <= 1'b0;
                else if (clear)
                    used_q <= allocated_here;
                else
                    used_q <= used_q | allocated_here;
            end

            always @(posedge clk) begin
                wait_q <= wait_next[buffer];
                bad_q <= bad_next[buffer];
            end

            // a read that lands after its buffer was freed only writes data; the generation
            // keeps it from marking the buffer ready, and the new owner's reads land later.
            wire desc_clk;

            clock_gate u_desc_gate (
                .clk         (clk),
                .enable      (desc_tag_valid[2] & (desc_tag_buffer[2] == buffer)),
                .test_enable (test_enable),
                .gated_clk   (desc_clk)
            );

            always @(posedge desc_clk) begin
                desc <= desc_read_data;
            end

            for (bank = 0; bank < 4; bank = bank + 1) begin : g_word
                wire word_clk;

                clock_gate u_word_gate (
                    .clk         (clk),
                    .enable      (word_land_valid[bank] & (word_land_buffer[3*bank +: 3] == buffer)),
                    .test_enable (test_enable),
                    .gated_clk   (word_clk)
                );

                reg  [63:0] data;

                always @(posedge word_clk) begin
                    data <= bank_read_data[64*bank +: 64];
                end

                assign word[bank] = data;
            end

            assign first_sample[32*buffer +: 32] = word[desc[1:0]][31:0];
            assign first_gain[24*buffer +: 24] = desc[44:21];
            assign buffer_links[28*buffer +: 28] = {desc[61:45], desc[20:10]};
        end
    endgenerate

    // word fetch, one request per bank. The lowest buffer goes first, which after an event from
    // scratch is the order of allocation: N, T, NN, NT, TN, TT.
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [5:0] want = {word_wanted[20 + bank], word_wanted[16 + bank], word_wanted[12 + bank],
                               word_wanted[8 + bank], word_wanted[4 + bank], word_wanted[bank]};
            wire [5:0] select = want & ~(want - 6'd1);

            // the word of the first four in this bank is one row on when the start lies past the bank
            localparam [3:0] PAST_BANK = 4'b1110 << bank;
            reg  [7:0] row;
            reg  [2:0] target;
            integer    index;

            always @* begin
                row = 8'd0;
                target = 3'd0;
                for (index = 0; index < 6; index = index + 1) begin
                    row = row | ({8{select[index]}} & (|((4'd1 << start_bank[index]) & PAST_BANK) ? row_next[index] : row_base[index]));
                    target = target | ({3{select[index]}} & index[2:0]);
                end
            end

            assign word_request[bank] = |want;
            assign word_request_row[8*bank +: 8] = row;
            assign grant_select[bank] = select;

            reg        valid_a;
            reg        valid_b;
            reg        valid_c;
            reg  [2:0] buffer_a;
            reg  [2:0] buffer_b;
            reg  [2:0] buffer_c;
            reg  [1:0] generation_a;
            reg  [1:0] generation_b;
            reg  [1:0] generation_c;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_a <= 1'b0;
                    valid_b <= 1'b0;
                    valid_c <= 1'b0;
                end else begin
                    valid_a <= word_grant[bank];
                    valid_b <= valid_a;
                    valid_c <= valid_b;
                end
            end

            always @(posedge clk) begin
                buffer_a <= target;
                buffer_b <= buffer_a;
                buffer_c <= buffer_b;
                generation_a <= generation[2*target +: 2];
                generation_b <= generation_a;
                generation_c <= generation_b;
            end

            assign word_land_valid[bank] = valid_c;
            assign word_land_buffer[3*bank +: 3] = buffer_c;
            assign word_land_generation[2*bank +: 2] = generation_c;
        end
    endgenerate

    // buffer that became current, read once in the following cycle and put in play order
    reg  [33:0]  load_view;
    reg  [255:0] load_bank_words;
    integer      source;

    always @* begin
        load_view = 34'd0;
        load_bank_words = 256'd0;
        for (source = 0; source < 6; source = source + 1) begin
            load_view = load_view | ({34{load_select[source]}} & {desc_stored[source][44:21], desc_stored[source][9:0]});
            load_bank_words = load_bank_words | ({256{load_select[source]}} & words_stored[source]);
        end
    end

    wire [1:0]   load_bank = load_view[1:0];
    wire [511:0] load_twice = {load_bank_words, load_bank_words};
    wire [255:0] load_rotated = load_twice[64*load_bank +: 256];

    assign load_start = load_view[9:0];
    assign load_gain = load_view[33:10];
    assign load_second_sample = load_rotated[63:32];
    assign load_words = load_rotated;

endmodule
