`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam DEPTH = 8192;
    localparam RANDOM_CYCLES = 256;
    localparam PERIOD = 10.0;

    reg               scan_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // shift mode as the tester sets it: functional clocks low, every other input low
`ifdef SCAN_DUT_tegmine_awg
    tegmine_awg dut (
        .core_clk       (1'b0),
        .load_clk       (1'b0),
        .scan_clk       (scan_clk),
        .cfg_clk_out    (),
        .core_rst_n     (1'b0),
        .cfg_rst_n      (1'b0),
        .load_rst_n     (1'b0),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .s_axis_tdata   (64'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tlast   (1'b0),
        .s_axis_tready  (),
        .meas_valid     (1'b0),
        .meas_result    (32'd0),
        .dac_valid      (),
        .dac_data       (),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`elsif SCAN_DUT_awg_channel
    // the top drives the channel's core_clk with scan_clk in shift mode
    awg_channel dut (
        .core_clk      (scan_clk),
        .rst_n         (1'b0),
        .ctl_start     (1'b0),
        .ctl_stop      (1'b0),
        .ctl_start_ptr (7'd0),
        .sts_running   (),
        .sts_error     (),
        .cond_bit      (1'b0),
        .cond_valid    (1'b0),
        .wr_valid      (1'b0),
        .wr_mem        (1'b0),
        .wr_addr       (10'd0),
        .wr_data       (64'd0),
        .wr_credit     (),
        .wr_idle       (),
        .dac_valid     (),
        .dac_data      (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    initial begin
        $display("scan shift: FAIL, no design under test defined");
        $finish;
    end
`endif

    reg [CHAINS-1:0] in_bits  [0:DEPTH-1];
    reg [CHAINS-1:0] out_bits [0:DEPTH];
    reg [15:0]       expected [0:CHAINS-1];
    reg [8*512-1:0]  lengths_file;

    integer chain;
    integer cycle;
    integer longest;
    integer flush;
    integer cycles;
    integer seed;
    integer length;
    integer mismatches;
    integer failures;
    reg     parity;
    reg     bit_in;

    initial begin
        failures = 0;
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("scan shift: FAIL, no +lengths=FILE");
            $finish;
        end
        $readmemh(lengths_file, expected);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (expected[chain] > longest)
                longest = expected[chain];

        // Zeros first, to flush the X out of every chain, then a single one that marks the length, then
        // random bits, then zeros until the random bits have left the longest chain.
        flush = longest + 8;
        cycles = flush + 1 + RANDOM_CYCLES + longest + 8;
        if (cycles > DEPTH) begin
            $display("scan shift: FAIL, %0d cycles exceed the record of %0d", cycles, DEPTH);
            $finish;
        end

        // one pulse first, because the clock gate model opens its enable latch only on a falling edge
        #(PERIOD / 4) scan_clk = 1'b1;
        #(PERIOD / 2) scan_clk = 1'b0;
        #(PERIOD / 4);

        seed = 1;
        out_bits[0] = scan_out;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            if (cycle < flush)
                scan_in = {CHAINS{1'b0}};
            else if (cycle == flush)
                scan_in = {CHAINS{1'b1}};
            else if (cycle <= flush + RANDOM_CYCLES)
                scan_in = $random(seed);
            else
                scan_in = {CHAINS{1'b0}};
            in_bits[cycle] = scan_in;

            // out_bits[n] is scan_out after n rising edges, taken late in the low phase because the
            // exit lockup latches are open only while the clock is low
            #(PERIOD / 4) scan_clk = 1'b1;
            #(PERIOD / 2) scan_clk = 1'b0;
            #(PERIOD / 4) out_bits[cycle + 1] = scan_out;
        end

        // every flop inverts, the lockup latches do not
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            parity = out_bits[flush][chain];
            length = 0;
            for (cycle = flush + 1; cycle <= cycles && length == 0; cycle = cycle + 1)
                if (out_bits[cycle][chain] !== parity)
                    length = cycle - flush;

            mismatches = 0;
            if (parity === 1'bx || parity === 1'bz || length == 0) begin
                mismatches = cycles;
            end else begin
                for (cycle = length; cycle <= cycles; cycle = cycle + 1) begin
                    bit_in = in_bits[cycle - length][chain];
                    if (out_bits[cycle][chain] !== (bit_in ^ parity))
                        mismatches = mismatches + 1;
                end
            end

            if (length != expected[chain] || parity !== length[0] || mismatches != 0)
                failures = failures + 1;
            $display("chain %0d length %0d expected %0d inverting %b mismatches %0d %s", chain, length,
                     expected[chain], parity, mismatches,
                     (length == expected[chain] && parity === length[0] && mismatches == 0) ? "pass" : "FAIL");
        end

        if (failures == 0)
            $display("scan shift: pass");
        else
            $display("scan shift: FAIL, %0d chains", failures);
        $finish;
    end

endmodule
