module awg_clock_reset (
    input  wire core_clk,
    input  wire load_clk,
    input  wire scan_clk,
    input  wire test_mode,

    input  wire core_rst_n,
    input  wire cfg_rst_n,
    input  wire load_rst_n,

    output wire core_clk_root,
    output wire cfg_clk_root,
    output wire load_clk_root,
    output wire cfg_high,

    output wire core_reset_n,
    output wire cfg_reset_n,
    output wire cfg_reset_core_n,
    output wire load_port_reset_n,
    output wire fifo_core_reset_n,
    output wire fifo_load_reset_n,
    output wire bus_reset_n
);

    // clock roots
    wire divided_clk;
    wire scan_clk_delayed;

    clock_mux u_core_mux (
        .functional_clk (core_clk),
        .scan_clk       (scan_clk),
        .select_scan    (test_mode),
        .clk_out        (core_clk_root)
    );

    // The divider's register has a scan_clk input of its own, which the layout joins to a node of the core
    // tree, so that in shift mode it is clocked with the other registers and not at the root.
    wire divider_clk;

    clock_mux u_divider_mux (
        .functional_clk (core_clk_root),
        .scan_clk       (scan_clk),
        .select_scan    (test_mode),
        .clk_out        (divider_clk)
    );

    clock_div2 u_divider (
        .clk     (divider_clk),
        .rst_n   (core_reset_n),
        .clk_out (divided_clk)
    );

    clock_delay u_scan_delay (
        .clk_in  (scan_clk),
        .clk_out (scan_clk_delayed)
    );

    clock_mux u_cfg_mux (
        .functional_clk (divided_clk),
        .scan_clk       (scan_clk_delayed),
        .select_scan    (test_mode),
        .clk_out        (cfg_clk_root)
    );

    clock_mux u_load_mux (
        .functional_clk (load_clk),
        .scan_clk       (scan_clk),
        .select_scan    (test_mode),
        .clk_out        (load_clk_root)
    );

    // core copy of the divider state, kept apart from the divider so no clock net is read as
    // data. registers read by the cfg domain load only while it is high, so they never change
    // on a rising cfg edge and simulation has no race there. in test mode the cfg root runs at
    // the core rate, and they load in every cycle.
    (* keep = "true" *) reg cfg_phase;

    always @(posedge core_clk_root) begin
        if (!core_reset_n)
            cfg_phase <= 1'b0;
        else
            cfg_phase <= ~cfg_phase;
    end

    assign cfg_high = cfg_phase | test_mode;

    // domain resets
    wire load_reset_core_n;

    reset_sync u_core_reset (
        .clk       (core_clk_root),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_cfg_reset (
        .clk       (cfg_clk_root),
        .rst_in_n  (cfg_rst_n),
        .rst_out_n (cfg_reset_n)
    );

    // the core side ignores cfg requests until the register file has been reset
    //
    // the register file's synchronizer output can fall on the fourth core edge after
    // cfg_rst_n, and the request that the register file makes on that edge is taken one core
    // edge later. the core copy is therefore delayed to the fifth edge, so that every request
    // made before the register file's reset acts is taken.
    wire cfg_reset_synced_n;
    reg  [2:0] cfg_reset_delay;

    reset_sync u_cfg_core_reset (
        .clk       (core_clk_root),
        .rst_in_n  (cfg_rst_n),
        .rst_out_n (cfg_reset_synced_n)
    );

    always @(posedge core_clk_root) begin
        cfg_reset_delay <= {cfg_reset_delay[1:0], cfg_reset_synced_n};
    end

    assign cfg_reset_core_n = cfg_reset_delay[2];

    reset_sync u_load_port_reset (
        .clk       (load_clk_root),
        .rst_in_n  (load_rst_n),
        .rst_out_n (load_port_reset_n)
    );

    reset_sync u_load_core_reset (
        .clk       (core_clk_root),
        .rst_in_n  (load_rst_n),
        .rst_out_n (load_reset_core_n)
    );

    // fifo reset handshake
    //
    // the load side takes its reset from the core side, so it enters and leaves reset later.
    // the core side is released only after it has seen the load side in reset once the
    // request is gone, plus a cycle for the pointer synchronizers to settle.
    wire fifo_request_n = core_reset_n & load_reset_core_n;
    wire fifo_load_active_core;
    reg  fifo_load_active;
    reg  load_reset_seen;
    reg  load_reset_settled;
    reg  fifo_core_active;

    reset_sync u_fifo_load_reset (
        .clk       (load_clk_root),
        .rst_in_n  (fifo_core_active),
        .rst_out_n (fifo_load_reset_n)
    );

    // changes on the same edge as the write pointer reset
    always @(posedge load_clk_root) begin
        fifo_load_active <= fifo_load_reset_n;
    end

    sync_2ff u_load_active_sync (
        .clk      (core_clk_root),
        .data_in  (fifo_load_active),
        .data_out (fifo_load_active_core)
    );

    always @(posedge core_clk_root) begin
        if (!fifo_request_n)
            load_reset_seen <= 1'b0;
        else if (!fifo_load_active_core)
            load_reset_seen <= 1'b1;
    end

    always @(posedge core_clk_root) begin
        load_reset_settled <= load_reset_seen & fifo_request_n;
    end

    always @(posedge core_clk_root) begin
        if (!fifo_request_n)
            fifo_core_active <= 1'b0;
        else if (load_reset_settled)
            fifo_core_active <= 1'b1;
    end

    assign fifo_core_reset_n = fifo_core_active;

    // write bus and credit reset, held 8 cycles longer so every channel is out of reset
    // (spine stage plus its own reset pipeline) before the first write reaches it
    reg [2:0] bus_stretch;
    reg       bus_active;

    always @(posedge core_clk_root) begin
        if (!core_reset_n)
            bus_stretch <= 3'd0;
        else if (!bus_active)
            bus_stretch <= bus_stretch + 3'd1;
    end

    always @(posedge core_clk_root) begin
        if (!core_reset_n)
            bus_active <= 1'b0;
        else if (&bus_stretch)
            bus_active <= 1'b1;
    end

    assign bus_reset_n = bus_active;

endmodule
