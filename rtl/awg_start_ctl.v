module awg_start_ctl #(
    parameter CHANNELS = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  cfg_active,
    input  wire                  cfg_high,

    input  wire                  request_toggle,
    input  wire [CHANNELS-1:0]   request_start,
    input  wire [CHANNELS-1:0]   request_stop,
    input  wire [7*CHANNELS-1:0] start_ptr,
    input  wire                  path_empty,

    output reg  [CHANNELS-1:0]   ctl_start,
    output reg  [CHANNELS-1:0]   ctl_stop,
    output wire [7*CHANNELS-1:0] ctl_start_ptr,

    input  wire [CHANNELS-1:0]   running_return,
    input  wire [CHANNELS-1:0]   error_return,
    output reg  [CHANNELS-1:0]   status_pending,
    output reg  [CHANNELS-1:0]   status_running,
    output reg  [CHANNELS-1:0]   status_error
);

    // request from the cfg domain
    //
    // the copy follows the toggle in reset too, so a request made before a core reset is
    // dropped with the pending starts. requests are ignored while the register file is in
    // reset, because its registers are undefined until cfg_clk has run.
    reg request_seen;

    always @(posedge clk) begin
        request_seen <= request_toggle;
    end

    wire                request = cfg_active & (request_toggle ^ request_seen);
    wire [CHANNELS-1:0] start_bits = request ? request_start : {CHANNELS{1'b0}};
    wire [CHANNELS-1:0] stop_bits = request ? request_stop : {CHANNELS{1'b0}};
    wire                start_request = |start_bits;

    // release of every pending start together
    reg  [CHANNELS-1:0] pending;
    reg  [2:0] wait_count;
    wire       release_now = (|pending) & (wait_count == 3'd0) & path_empty & ~start_request;

    always @(posedge clk) begin
        if (!rst_n)
            wait_count <= 3'd0;
        else if (start_request)
            wait_count <= 3'd4;
        else if (wait_count != 3'd0)
            wait_count <= wait_count - 3'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            pending <= {CHANNELS{1'b0}};
        else if (release_now)
            pending <= {CHANNELS{1'b0}};
        else
            pending <= (pending & ~stop_bits) | start_bits;
    end

    // control launch into the spine
    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_start <= {CHANNELS{1'b0}};
            ctl_stop <= {CHANNELS{1'b0}};
        end else begin
            ctl_start <= release_now ? (pending & ~stop_bits) : {CHANNELS{1'b0}};
            ctl_stop <= stop_bits;
        end
    end

    // start pointer of each channel, taken with its start request, so that a cfg reset
    // after the request cannot change it
    genvar k;
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_start_ptr
            reg [6:0] pointer;

            always @(posedge clk) begin
                if (!rst_n)
                    pointer <= 7'd0;
                else if (start_bits[k])
                    pointer <= start_ptr[7*k +: 7];
            end

            assign ctl_start_ptr[7*k +: 7] = pointer;
        end
    endgenerate

    // status for the register file, loaded only while cfg_clk is high
    always @(posedge clk) begin
        if (!rst_n) begin
            status_pending <= {CHANNELS{1'b0}};
            status_running <= {CHANNELS{1'b0}};
            status_error <= {CHANNELS{1'b0}};
        end else if (cfg_high) begin
            status_pending <= pending;
            status_running <= running_return;
            status_error <= error_return;
        end
    end

endmodule
