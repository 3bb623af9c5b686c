module awg_channel (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        ctl_start,
    input  wire        ctl_stop,
    input  wire [6:0]  ctl_start_ptr,
    output wire        sts_running,
    output wire        sts_error,
    input  wire        cond_bit,
    input  wire        cond_valid,
    input  wire        wr_valid,
    input  wire        wr_mem,
    input  wire [9:0]  wr_addr,
    input  wire [63:0] wr_data,
    output wire        wr_credit,
    output wire        wr_idle,
    output wire        dac_valid,
    output wire [31:0] dac_data,
    // scan is stitched by the flow, so the channel only passes scan_en to its clock gates
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // input registers at the north edge
    reg        start_q;
    reg        stop_q;
    reg [6:0]  start_pointer_q;
    reg        cond_valid_q;
    reg        cond_bit_q;
    reg        write_valid_q;
    reg        write_mem_q;
    reg [9:0]  write_addr_q;
    reg [63:0] write_data_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            stop_q <= 1'b0;
            cond_valid_q <= 1'b0;
            cond_bit_q <= 1'b0;
            write_valid_q <= 1'b0;
        end else begin
            start_q <= ctl_start;
            stop_q <= ctl_stop;
            cond_valid_q <= cond_valid;
            cond_bit_q <= cond_bit;
            write_valid_q <= wr_valid;
        end
    end

    always @(posedge core_clk) begin
        if (ctl_start)
            start_pointer_q <= ctl_start_ptr;
        if (wr_valid) begin
            write_mem_q <= wr_mem;
            write_addr_q <= wr_addr;
            write_data_q <= wr_data;
        end
    end

    // sample pipeline clock, off while the channel is stopped and drained
    wire datapath_enable;
    wire datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (core_clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // sequence engine
    wire         desc_read;
    wire [6:0]   desc_read_index;
    wire [61:0]  desc_read_data;
    wire [3:0]   bank_read;
    wire [31:0]  bank_read_row;
    wire [255:0] bank_read_data;
    wire         sample_valid;
    wire [31:0]  sample_data;
    wire [23:0]  sample_gain;

    awg_seq_engine u_engine (
        .clk             (core_clk),
        .gated_clk       (datapath_clk),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .start           (start_q),
        .stop            (stop_q),
        .start_pointer   (start_pointer_q),
        .cond_valid      (cond_valid_q),
        .cond_bit        (cond_bit_q),
        .running         (sts_running),
        .error           (sts_error),
        .datapath_enable (datapath_enable),
        .desc_read       (desc_read),
        .desc_read_index (desc_read_index),
        .desc_read_data  (desc_read_data),
        .bank_read       (bank_read),
        .bank_read_row   (bank_read_row),
        .bank_read_data  (bank_read_data),
        .sample_valid    (sample_valid),
        .sample_data     (sample_data),
        .sample_gain     (sample_gain)
    );

    // table writes
    wire [3:0]  bank_write;
    wire        desc_write;
    wire [9:0]  table_write_addr;
    wire [63:0] table_write_data;

    awg_write_queue u_write_queue (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .port_valid  (wr_valid),
        .in_valid    (write_valid_q),
        .in_mem      (write_mem_q),
        .in_addr     (write_addr_q),
        .in_data     (write_data_q),
        .bank_busy   (bank_read),
        .desc_busy   (desc_read),
        .bank_write  (bank_write),
        .desc_write  (desc_write),
        .write_addr  (table_write_addr),
        .write_data  (table_write_data),
        .credit      (wr_credit),
        .idle        (wr_idle)
    );

    // memories
    awg_wave_mem u_wave_mem (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_enable    (scan_en),
        .bank_read      (bank_read),
        .bank_read_row  (bank_read_row),
        .bank_write     (bank_write),
        .write_row      (table_write_addr[9:2]),
        .write_data     (table_write_data),
        .bank_read_data (bank_read_data)
    );

    awg_desc_mem u_desc_mem (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .read        (desc_read),
        .read_index  (desc_read_index),
        .write       (desc_write),
        .write_index (table_write_addr[6:0]),
        .write_data  (table_write_data),
        .read_data   (desc_read_data)
    );

    // E3 to E6
    wire        gain_valid;
    wire [31:0] gain_data;

    awg_gain u_gain (
        .clk       (core_clk),
        .gated_clk (datapath_clk),
        .rst_n     (rst_n),
        .in_valid  (sample_valid),
        .in_sample (sample_data),
        .in_gain   (sample_gain),
        .out_valid (gain_valid),
        .out_data  (gain_data)
    );

    // E7 at the south edge
    wire [31:0] dac_word;

    awg_dac_out u_dac_out (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .in_valid  (gain_valid),
        .in_data   (gain_data),
        .dac_valid (dac_valid),
        .dac_data  (dac_word)
    );

    // offset binary for the DAC
    // The register keeps the two's-complement word and only the sign bits leave inverted, so a cleared
    // register gives mid-scale (0x8000 in each half) in every idle and reset cycle.
    assign dac_data = {~dac_word[31], dac_word[30:16], ~dac_word[15], dac_word[14:0]};

    assign scan_out = 16'd0;

endmodule
