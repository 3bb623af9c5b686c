module awg_spine_stage (
    input  wire        clk,
    input  wire        rst_n,

    output reg         channel_rst_n,
    input  wire        ctl_start_in,
    input  wire        ctl_stop_in,
    input  wire [6:0]  ctl_start_ptr_in,
    output reg         ctl_start,
    output reg         ctl_stop,
    output reg  [6:0]  ctl_start_ptr,

    input  wire        wr_valid_in,
    input  wire        wr_mem_in,
    input  wire [9:0]  wr_addr_in,
    input  wire [63:0] wr_data_in,
    output reg         wr_valid,
    output reg         wr_mem,
    output reg  [9:0]  wr_addr,
    output reg  [63:0] wr_data,

    input  wire        sts_running_in,
    input  wire        sts_error_in,
    input  wire        wr_credit_in,
    input  wire        wr_idle_in,
    output reg         sts_running,
    output reg         sts_error,
    output reg         wr_credit,
    output reg         wr_idle
);

    // equal copies in every channel's stage are kept, each one is placed beside its channel

    // reset pipeline
    (* keep = "true" *)
    always @(posedge clk) begin
        channel_rst_n <= rst_n;
    end

    // toward the channel
    (* keep = "true" *)
    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_start <= 1'b0;
            ctl_stop <= 1'b0;
            wr_valid <= 1'b0;
        end else begin
            ctl_start <= ctl_start_in;
            ctl_stop <= ctl_stop_in;
            wr_valid <= wr_valid_in;
        end
    end

    (* keep = "true" *)
    always @(posedge clk) begin
        ctl_start_ptr <= ctl_start_ptr_in;
        wr_mem <= wr_mem_in;
        wr_addr <= wr_addr_in;
        wr_data <= wr_data_in;
    end

    // back from the channel
    (* keep = "true" *)
    always @(posedge clk) begin
        if (!rst_n) begin
            sts_running <= 1'b0;
            sts_error <= 1'b0;
            wr_credit <= 1'b0;
            wr_idle <= 1'b0;
        end else begin
            sts_running <= sts_running_in;
            sts_error <= sts_error_in;
            wr_credit <= wr_credit_in;
            wr_idle <= wr_idle_in;
        end
    end

endmodule
