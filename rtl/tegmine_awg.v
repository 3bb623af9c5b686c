module tegmine_awg #(
    parameter CHANNELS = 6
) (
    input  wire                   core_clk,
    input  wire                   load_clk,
    input  wire                   scan_clk,
    output wire                   cfg_clk_out,

    input  wire                   core_rst_n,
    input  wire                   cfg_rst_n,
    input  wire                   load_rst_n,

    input  wire [11:0]            s_axil_awaddr,
    input  wire                   s_axil_awvalid,
    output wire                   s_axil_awready,
    input  wire [31:0]            s_axil_wdata,
    input  wire [3:0]             s_axil_wstrb,
    input  wire                   s_axil_wvalid,
    output wire                   s_axil_wready,
    output wire [1:0]             s_axil_bresp,
    output wire                   s_axil_bvalid,
    input  wire                   s_axil_bready,
    input  wire [11:0]            s_axil_araddr,
    input  wire                   s_axil_arvalid,
    output wire                   s_axil_arready,
    output wire [31:0]            s_axil_rdata,
    output wire [1:0]             s_axil_rresp,
    output wire                   s_axil_rvalid,
    input  wire                   s_axil_rready,

    input  wire [63:0]            s_axis_tdata,
    input  wire                   s_axis_tvalid,
    input  wire                   s_axis_tlast,
    output wire                   s_axis_tready,

    input  wire                   meas_valid,
    input  wire [31:0]            meas_result,

    output wire [CHANNELS-1:0]    dac_valid,
    output wire [32*CHANNELS-1:0] dac_data,

    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [15:0]            scan_in,
    output wire [15:0]            scan_out
);

    // clocks and resets
    wire core_clk_root;
    wire cfg_clk_root;
    wire load_clk_root;
    wire cfg_high;
    wire core_reset_n;
    wire cfg_reset_n;
    wire cfg_reset_core_n;
    wire load_port_reset_n;
    wire fifo_core_reset_n;
    wire fifo_load_reset_n;
    wire bus_reset_n;

    awg_clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .load_clk          (load_clk),
        .scan_clk          (scan_clk),
        .test_mode         (test_mode),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .load_rst_n        (load_rst_n),
        .core_clk_root     (core_clk_root),
        .cfg_clk_root      (cfg_clk_root),
        .load_clk_root     (load_clk_root),
        .cfg_high          (cfg_high),
        .core_reset_n      (core_reset_n),
        .cfg_reset_n       (cfg_reset_n),
        .cfg_reset_core_n  (cfg_reset_core_n),
        .load_port_reset_n (load_port_reset_n),
        .fifo_core_reset_n (fifo_core_reset_n),
        .fifo_load_reset_n (fifo_load_reset_n),
        .bus_reset_n       (bus_reset_n)
    );

    assign cfg_clk_out = cfg_clk_root;

    // register file
    wire                  request_toggle;
    wire [CHANNELS-1:0]   request_start;
    wire [CHANNELS-1:0]   request_stop;
    wire [7*CHANNELS-1:0] start_ptr;
    wire [5*CHANNELS-1:0] cond_select;
    wire [CHANNELS-1:0]   status_running;
    wire [CHANNELS-1:0]   status_pending;
    wire [CHANNELS-1:0]   status_error;
    wire                  status_path_empty;
    wire                  status_fifo_empty;
    wire                  status_decoder_idle;
    wire [15:0]           status_packet_count;
    wire                  error_report;
    wire                  path_empty;

    awg_regfile #(
        .CHANNELS (CHANNELS)
    ) u_regfile (
        .clk                 (cfg_clk_root),
        .rst_n               (cfg_reset_n),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .request_toggle      (request_toggle),
        .request_start       (request_start),
        .request_stop        (request_stop),
        .start_ptr           (start_ptr),
        .cond_select         (cond_select),
        .status_running      (status_running),
        .status_pending      (status_pending),
        .status_error        (status_error),
        .status_path_empty   (status_path_empty),
        .status_fifo_empty   (status_fifo_empty),
        .status_decoder_idle (status_decoder_idle),
        .status_packet_count (status_packet_count),
        .error_report        (error_report)
    );

    // start control
    wire [CHANNELS-1:0]   ctl_start;
    wire [CHANNELS-1:0]   ctl_stop;
    wire [7*CHANNELS-1:0] ctl_start_ptr;
    wire [CHANNELS-1:0]   running_return;
    wire [CHANNELS-1:0]   error_return;

    awg_start_ctl #(
        .CHANNELS (CHANNELS)
    ) u_start_ctl (
        .clk              (core_clk_root),
        .rst_n            (core_reset_n),
        .cfg_active       (cfg_reset_core_n),
        .cfg_high         (cfg_high),
        .request_toggle   (request_toggle),
        .request_start    (request_start),
        .request_stop     (request_stop),
        .start_ptr        (start_ptr),
        .path_empty       (path_empty),
        .ctl_start        (ctl_start),
        .ctl_stop         (ctl_stop),
        .ctl_start_ptr    (ctl_start_ptr),
        .running_return   (running_return),
        .error_return     (error_return),
        .status_pending   (status_pending),
        .status_running   (status_running),
        .status_error     (status_error)
    );

    // table loader
    wire [4:0]  fifo_level;
    wire        fifo_write;
    wire [64:0] fifo_write_data;
    wire        head_valid;
    wire [64:0] head_word;
    wire        head_take;
    wire        fifo_idle;

    awg_loader u_loader (
        .clk           (load_clk_root),
        .port_rst_n    (load_port_reset_n),
        .fifo_rst_n    (fifo_load_reset_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .fifo_level    (fifo_level),
        .fifo_write    (fifo_write),
        .fifo_data     (fifo_write_data)
    );

    awg_fifo_async u_fifo (
        .load_clk    (load_clk_root),
        .load_rst_n  (fifo_load_reset_n),
        .scan_en     (scan_en),
        .write_valid (fifo_write),
        .write_data  (fifo_write_data),
        .write_level (fifo_level),
        .core_clk    (core_clk_root),
        .core_rst_n  (fifo_core_reset_n),
        .read_take   (head_take),
        .read_valid  (head_valid),
        .read_data   (head_word),
        .read_idle   (fifo_idle)
    );

    wire [CHANNELS-1:0] bus_valid;
    wire                bus_mem;
    wire [9:0]          bus_addr;
    wire [63:0]         bus_data;
    wire [CHANNELS-1:0] credit_return;
    wire [CHANNELS-1:0] idle_return;

    awg_packet_decoder #(
        .CHANNELS (CHANNELS)
    ) u_decoder (
        .clk                 (core_clk_root),
        .rst_n               (fifo_core_reset_n),
        .bus_rst_n           (bus_reset_n),
        .status_rst_n        (cfg_reset_core_n),
        .head_valid          (head_valid),
        .head_word           (head_word),
        .fifo_idle           (fifo_idle),
        .head_take           (head_take),
        .bus_valid           (bus_valid),
        .bus_mem             (bus_mem),
        .bus_addr            (bus_addr),
        .bus_data            (bus_data),
        .credit_return       (credit_return),
        .write_idle          (idle_return),
        .cfg_high            (cfg_high),
        .path_empty          (path_empty),
        .status_path_empty   (status_path_empty),
        .status_fifo_empty   (status_fifo_empty),
        .status_decoder_idle (status_decoder_idle),
        .status_packet_count (status_packet_count),
        .error_report        (error_report)
    );

    // condition unit
    wire [CHANNELS-1:0] cond_bit;
    wire [CHANNELS-1:0] cond_valid;

    awg_cond_unit #(
        .CHANNELS (CHANNELS)
    ) u_cond_unit (
        .clk         (core_clk_root),
        .rst_n       (core_reset_n),
        .meas_valid  (meas_valid),
        .meas_result (meas_result),
        .cond_select (cond_select),
        .cond_bit    (cond_bit),
        .cond_valid  (cond_valid)
    );

    // channel row, scan segments chained in channel order
    wire [16*(CHANNELS+1)-1:0] scan_chain;

    assign scan_chain[15:0] = scan_in;

    genvar k;
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_channel
            wire        channel_rst_n;
            wire        channel_start;
            wire        channel_stop;
            wire [6:0]  channel_start_ptr;
            wire        channel_wr_valid;
            wire        channel_wr_mem;
            wire [9:0]  channel_wr_addr;
            wire [63:0] channel_wr_data;
            wire        channel_running;
            wire        channel_error;
            wire        channel_credit;
            wire        channel_idle;

            awg_spine_stage u_spine (
                .clk              (core_clk_root),
                .rst_n            (core_reset_n),
                .channel_rst_n    (channel_rst_n),
                .ctl_start_in     (ctl_start[k]),
                .ctl_stop_in      (ctl_stop[k]),
                .ctl_start_ptr_in (ctl_start_ptr[7*k +: 7]),
                .ctl_start        (channel_start),
                .ctl_stop         (channel_stop),
                .ctl_start_ptr    (channel_start_ptr),
                .wr_valid_in      (bus_valid[k]),
                .wr_mem_in        (bus_mem),
                .wr_addr_in       (bus_addr),
                .wr_data_in       (bus_data),
                .wr_valid         (channel_wr_valid),
                .wr_mem           (channel_wr_mem),
                .wr_addr          (channel_wr_addr),
                .wr_data          (channel_wr_data),
                .sts_running_in   (channel_running),
                .sts_error_in     (channel_error),
                .wr_credit_in     (channel_credit),
                .wr_idle_in       (channel_idle),
                .sts_running      (running_return[k]),
                .sts_error        (error_return[k]),
                .wr_credit        (credit_return[k]),
                .wr_idle          (idle_return[k])
            );

            awg_channel u_channel (
                .core_clk      (core_clk_root),
                .rst_n         (channel_rst_n),
                .ctl_start     (channel_start),
                .ctl_stop      (channel_stop),
                .ctl_start_ptr (channel_start_ptr),
                .sts_running   (channel_running),
                .sts_error     (channel_error),
                .cond_bit      (cond_bit[k]),
                .cond_valid    (cond_valid[k]),
                .wr_valid      (channel_wr_valid),
                .wr_mem        (channel_wr_mem),
                .wr_addr       (channel_wr_addr),
                .wr_data       (channel_wr_data),
                .wr_credit     (channel_credit),
                .wr_idle       (channel_idle),
                .dac_valid     (dac_valid[k]),
                .dac_data      (dac_data[32*k +: 32]),
                .test_mode     (test_mode),
                .scan_en       (scan_en),
                .scan_in       (scan_chain[16*k +: 16]),
                .scan_out      (scan_chain[16*(k+1) +: 16])
            );
        end
    endgenerate

    // the top segment and the chain ends are stitched by the flow
    wire unused_scan_chain = |scan_chain[16*CHANNELS +: 16];

    assign scan_out = 16'd0;

endmodule
