module awg_branch_select (
    input  wire        active,
    input  wire        at_boundary,
    input  wire [2:0]  code,
    input  wire        current_wait,
    input  wire        cut_allowed,
    input  wire        pass_allowed,
    input  wire [5:0]  role_wait,
    input  wire [5:0]  role_bad,
    input  wire [35:0] role_select,
    input  wire        fresh,
    input  wire        held,
    input  wire        cond_valid,
    input  wire        cond_bit,
    output wire        result_valid,
    output wire        result_bit,
    output wire        advance,
    output wire        halt,
    output wire        bad,
    output wire        use_result,
    output wire        chosen_wait,
    output wire [5:0]  chosen_role,
    output wire [5:0]  chosen_select
);

    localparam N = 0;
    localparam T = 1;
    localparam NN = 2;
    localparam NT = 3;
    localparam TN = 4;
    localparam TT = 5;

    assign result_valid = cond_valid | fresh;
    assign result_bit = cond_valid ? cond_bit : held;

    // segment end
    wire boundary = active & at_boundary;
    wire stop_code = boundary & (code == 3'd3);
    wire conditional = boundary & ((code == 3'd1) | (code == 3'd2));

    // the outcome is worked out for each of the three possible results from registered state
    // alone, and the late E1 register only picks one of them.
    wire [16:0] outcome [0:2];

    genvar case_index;
    genvar slot;
    genvar role;

    generate
        for (case_index = 0; case_index < 3; case_index = case_index + 1) begin : g_case
            wire valid = (case_index == 0) ? fresh : 1'b1;
            wire branch_bit = (case_index == 0) ? held : (case_index == 2);

            // level one
            wire cut = active & current_wait & cut_allowed & valid;
            wire first = (boundary & ~stop_code) | cut;
            wire first_taken = boundary ? (((code == 3'd1) & branch_bit) | ((code == 3'd2) & ~branch_bit)) : branch_bit;
            wire first_wait = first_taken ? role_wait[T] : role_wait[N];
            wire first_bad = first_taken ? role_bad[T] : role_bad[N];
            wire [5:0] first_role = first_taken ? (6'd1 << T) : (6'd1 << N);

            // level two, a wait successor cutting over in the same cycle
            wire through = first & ~first_bad & first_wait & valid & pass_allowed;
            wire [5:0] second_role = first_taken ? (branch_bit ? (6'd1 << TT) : (6'd1 << TN))
                                                 : (branch_bit ? (6'd1 << NT) : (6'd1 << NN));
            wire second_bad = |(second_role & role_bad);
            wire second_wait = |(second_role & role_wait);

            wire is_bad = first & (first_bad | (through & second_bad));
            wire is_advance = first & ~is_bad;
            wire [5:0] role_onehot = {6{is_advance}} & (through ? second_role : first_role);

            // role to buffer
            wire [5:0] select;

            for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
                wire [5:0] match;

                for (role = 0; role < 6; role = role + 1) begin : g_role
                    assign match[role] = role_select[6*role + slot];
                end

                assign select[slot] = |(role_onehot & match);
            end

            assign outcome[case_index] = {is_advance,
                                          stop_code | is_bad,
                                          is_bad,
                                          conditional | cut | through,
                                          through ? second_wait : first_wait,
                                          role_onehot,
                                          select};
        end
    endgenerate

    wire [16:0] chosen = cond_valid ? (cond_bit ? outcome[2] : outcome[1]) : outcome[0];

    assign advance = chosen[16];
    assign halt = chosen[15];
    assign bad = chosen[14];
    assign use_result = chosen[13];
    assign chosen_wait = chosen[12];
    assign chosen_role = chosen[11:6];
    assign chosen_select = chosen[5:0];

endmodule
