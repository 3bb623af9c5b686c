module awg_regfile #(
    parameter CHANNELS = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire [11:0]           s_axil_awaddr,
    input  wire                  s_axil_awvalid,
    output wire                  s_axil_awready,
    input  wire [31:0]           s_axil_wdata,
    input  wire [3:0]            s_axil_wstrb,
    input  wire                  s_axil_wvalid,
    output wire                  s_axil_wready,
    output reg  [1:0]            s_axil_bresp,
    output reg                   s_axil_bvalid,
    input  wire                  s_axil_bready,
    input  wire [11:0]           s_axil_araddr,
    input  wire                  s_axil_arvalid,
    output reg                   s_axil_arready,
    output reg  [31:0]           s_axil_rdata,
    output reg  [1:0]            s_axil_rresp,
    output reg                   s_axil_rvalid,
    input  wire                  s_axil_rready,

    output reg                   request_toggle,
    output reg  [CHANNELS-1:0]   request_start,
    output reg  [CHANNELS-1:0]   request_stop,
    output wire [7*CHANNELS-1:0] start_ptr,
    output wire [5*CHANNELS-1:0] cond_select,

    input  wire [CHANNELS-1:0]   status_running,
    input  wire [CHANNELS-1:0]   status_pending,
    input  wire [CHANNELS-1:0]   status_error,
    input  wire                  status_path_empty,
    input  wire                  status_fifo_empty,
    input  wire                  status_decoder_idle,
    input  wire [15:0]           status_packet_count,
    input  wire                  error_report
);

    localparam [31:0] ID_VALUE = 32'h5441_5701;
    localparam [7:0]  CHANNEL_COUNT = CHANNELS[7:0];
    localparam [1:0]  RESP_OKAY = 2'b00;
    localparam [1:0]  RESP_SLVERR = 2'b10;

    // write handshake, awready and wready from one register
    reg        write_ready;
    reg        write_do;
    reg [11:0] write_addr;
    reg [31:0] write_data;
    reg [3:0]  write_strb;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            write_do <= 1'b0;
        end else begin
            write_ready <= ~write_ready & ~write_do & ~s_axil_bvalid & s_axil_awvalid & s_axil_wvalid;
            write_do <= write_ready & s_axil_awvalid & s_axil_wvalid;
        end
    end

    always @(posedge clk) begin
        if (write_ready) begin
            write_addr <= {s_axil_awaddr[11:2], 2'b00};
            write_data <= s_axil_wdata;
            write_strb <= s_axil_wstrb;
        end
    end

    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;

    // write decode
    wire [31:0] write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
    wire [31:0] write_bits = write_data & write_mask;
    wire        unused_write_bits = |write_bits;
    wire [3:0]  write_channel = write_addr[7:4];
    wire        write_channel_space = (write_addr[11:8] == 4'h1) & ({4'd0, write_channel} < CHANNEL_COUNT);
    wire        write_start_ptr = write_channel_space & (write_addr[3:0] == 4'h0);
    wire        write_cond_select = write_channel_space & (write_addr[3:0] == 4'h4);
    wire        write_ctrl = write_addr == 12'h010;
    wire        write_load_status = write_addr == 12'h020;
    wire        write_read_only = (write_addr == 12'h000) | (write_addr == 12'h004) | (write_addr == 12'h014) | (write_addr == 12'h018) | (write_addr == 12'h01C);
    wire        write_mapped = write_ctrl | write_load_status | write_read_only | write_start_ptr | write_cond_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= RESP_OKAY;
        end else if (write_do) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    // start and stop requests to the core domain
    wire [CHANNELS-1:0] ctrl_start = write_bits[CHANNELS-1:0];
    wire [CHANNELS-1:0] ctrl_stop = write_bits[16 +: CHANNELS];
    wire                ctrl_request = write_do & write_ctrl;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_start <= {CHANNELS{1'b0}};
            request_stop <= {CHANNELS{1'b0}};
        end else if (ctrl_request) begin
            request_toggle <= ~request_toggle;
            request_start <= ctrl_start & ~ctrl_stop;
            request_stop <= ctrl_stop;
        end
    end

    // malformed-packet flag
    //
    // kept here so that a clear takes effect at the write's own edge and no core reset can
    // lose it. a report from the decoder in the same cycle wins over the clear.
    wire clear_request = write_do & write_load_status & write_bits[8];
    reg  load_error;

    always @(posedge clk) begin
        if (!rst_n)
            load_error <= 1'b0;
        else
            load_error <= error_report | (load_error & ~clear_request);
    end

    // per-channel settings
    genvar k;
    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_channel_settings
            localparam [3:0] INDEX = k;
            localparam [4:0] SELECT_RESET = k;
            reg [6:0] start_ptr_value;
            reg [4:0] cond_select_value;
            wire      selected = write_do & (write_channel == INDEX) & write_strb[0];

            always @(posedge clk) begin
                if (!rst_n)
                    start_ptr_value <= 7'd0;
                else if (selected & write_start_ptr)
                    start_ptr_value <= write_data[6:0];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    cond_select_value <= SELECT_RESET;
                else if (selected & write_cond_select)
                    cond_select_value <= write_data[4:0];
            end

            assign start_ptr[7*k +: 7] = start_ptr_value;
            assign cond_select[5*k +: 5] = cond_select_value;
        end
    endgenerate

    // read handshake
    reg        read_do;
    reg [11:0] read_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            s_axil_arready <= 1'b0;
            read_do <= 1'b0;
        end else begin
            s_axil_arready <= ~s_axil_arready & ~read_do & ~s_axil_rvalid & s_axil_arvalid;
            read_do <= s_axil_arready & s_axil_arvalid;
        end
    end

    always @(posedge clk) begin
        if (s_axil_arready)
            read_addr <= {s_axil_araddr[11:2], 2'b00};
    end

    // read decode
    wire [3:0] read_channel = read_addr[7:4];
    wire       read_channel_space = (read_addr[11:8] == 4'h1) & ({4'd0, read_channel} < CHANNEL_COUNT);
    wire [6:0] read_start_ptr;
    wire [4:0] read_cond_select;
    wire [7*CHANNELS-1:0] start_ptr_terms;
    wire [5*CHANNELS-1:0] cond_select_terms;

    generate
        for (k = 0; k < CHANNELS; k = k + 1) begin : g_read_select
            localparam [3:0] INDEX = k;
            wire hit = read_channel == INDEX;

            if (k == 0) begin : g_first
                assign start_ptr_terms[6:0] = hit ? start_ptr[6:0] : 7'd0;
                assign cond_select_terms[4:0] = hit ? cond_select[4:0] : 5'd0;
            end else begin : g_next
                assign start_ptr_terms[7*k +: 7] = start_ptr_terms[7*(k-1) +: 7] | (hit ? start_ptr[7*k +: 7] : 7'd0);
                assign cond_select_terms[5*k +: 5] = cond_select_terms[5*(k-1) +: 5] | (hit ? cond_select[5*k +: 5] : 5'd0);
            end
        end
    endgenerate

    assign read_start_ptr = start_ptr_terms[7*(CHANNELS-1) +: 7];
    assign read_cond_select = cond_select_terms[5*(CHANNELS-1) +: 5];
    reg [31:0] read_value;
    reg        read_mapped;

    always @(*) begin
        read_value = 32'd0;
        read_mapped = 1'b1;
        case (read_addr)
            12'h000: read_value = ID_VALUE;
            12'h004: read_value[7:0] = CHANNEL_COUNT;
            12'h010: read_value = 32'd0;
            12'h014: read_value[CHANNELS-1:0] = status_running;
            12'h018: read_value[CHANNELS-1:0] = status_pending;
            12'h01C: read_value[CHANNELS-1:0] = status_error;
            12'h020: read_value = {status_packet_count, 7'd0, load_error, 5'd0, status_decoder_idle, status_fifo_empty, status_path_empty};
            default:
                if (read_channel_space & (read_addr[3:0] == 4'h0))
                    read_value[6:0] = read_start_ptr;
                else if (read_channel_space & (read_addr[3:0] == 4'h4))
                    read_value[4:0] = read_cond_select;
                else
                    read_mapped = 1'b0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= RESP_OKAY;
            s_axil_rdata <= 32'd0;
        end else if (read_do) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            s_axil_rdata <= read_value;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

endmodule
