`timescale 1ns/1ps

module tegmine_awg_xprop_tb;
  import xprop_config::CHANNELS;

  localparam real CORE_PERIOD = 0.6896;
  localparam real LOAD_PERIOD = 1.0;
  localparam logic [31:0] ID_VALUE = 32'h5441_5701;

  // clocks
  logic core_clk = 1'b0;
  logic load_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.213;
    forever #(LOAD_PERIOD / 2.0) load_clk = ~load_clk;
  end

  // device under test, every input at a known level
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic load_rst_n = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic meas_valid = 1'b0;
  logic [31:0] meas_result = '0;

  wire cfg_clk_out;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire s_axis_tready;
  wire [CHANNELS-1:0] dac_valid;
  wire [32*CHANNELS-1:0] dac_data;
  wire [15:0] scan_out;

  tegmine_awg dut (
    .core_clk       (core_clk),
    .load_clk       (load_clk),
    .scan_clk       (1'b0),
    .cfg_clk_out    (cfg_clk_out),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .load_rst_n     (load_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .meas_valid     (meas_valid),
    .meas_result    (meas_result),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // output check
  int failures = 0;
  bit checking = 1'b0;
  longint checked = 0;

  task automatic expect_known(string name, logic [287:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        failures++;
        if (failures <= 20)
          $error("XPROP FAIL %s[%0d] is %b at %0t", name, i, value[i], $realtime);
        break;
      end
    end
  endtask

  // scan_out is not checked. The chains are defined in shift mode only, and in functional mode
  // each output shows the last flop of its chain, which may hold data that no reset clears.
  task automatic check_outputs();
    expect_known("cfg_clk_out", 288'(cfg_clk_out), 1);
    expect_known("s_axil_awready", 288'(s_axil_awready), 1);
    expect_known("s_axil_wready", 288'(s_axil_wready), 1);
    expect_known("s_axil_bvalid", 288'(s_axil_bvalid), 1);
    expect_known("s_axil_bresp", 288'(s_axil_bresp), 2);
    expect_known("s_axil_arready", 288'(s_axil_arready), 1);
    expect_known("s_axil_rvalid", 288'(s_axil_rvalid), 1);
    expect_known("s_axil_rresp", 288'(s_axil_rresp), 2);
    expect_known("s_axil_rdata", 288'(s_axil_rdata), 32);
    expect_known("s_axis_tready", 288'(s_axis_tready), 1);
    expect_known("dac_valid", 288'(dac_valid), CHANNELS);
    expect_known("dac_data", 288'(dac_data), 32 * CHANNELS);
    checked++;
  endtask

  always @(negedge core_clk) if (checking) check_outputs();
  always @(negedge load_clk) if (checking) check_outputs();

  // register read on cfg_clk_out. Inputs change and outputs are sampled on its falling edge, so
  // a ready or valid seen there completes its handshake at the next rising edge.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk_out);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(negedge cfg_clk_out); while (s_axil_arready !== 1'b1);
    @(negedge cfg_clk_out);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(negedge cfg_clk_out);
    data = s_axil_rdata;
    @(negedge cfg_clk_out);
    s_axil_rready = 1'b0;
  endtask

  initial begin : watchdog
    #5000;
    $error("XPROP FAIL watchdog expired at %0t", $realtime);
    $finish;
  end

  initial begin : main
    logic [31:0] data;

    // power-on order of the functional testbench, each reset longer than its minimum
    #(24 * CORE_PERIOD);
    load_rst_n = 1'b1;
    #(3.3 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(12 * CORE_PERIOD);
    cfg_rst_n = 1'b1;

    // every port accepts within 16 cycles of its clock, so the resets have acted by then
    #(40 * CORE_PERIOD);
    checking = 1'b1;
    #(200 * CORE_PERIOD);

    read_register(12'h000, data);
    if (data !== ID_VALUE) begin
      failures++;
      $error("XPROP FAIL ID reads %h", data);
    end
    read_register(12'h004, data);
    if (data !== 32'(CHANNELS)) begin
      failures++;
      $error("XPROP FAIL CONFIG reads %h, the netlist has %0d channels", data, CHANNELS);
    end

    // core_rst_n alone, checked while it is held and after it ends
    core_rst_n = 1'b0;
    #(12 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(100 * CORE_PERIOD);

    checking = 1'b0;
    if (failures == 0 && checked > 0) begin
      $display("xprop: %0d channels, outputs checked at %0d clock edges", CHANNELS, checked);
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
