`timescale 1ns/1ps

module tegmine_awg_tb;
  import awg_model_pkg::*;

  localparam int MAX_CHANNELS = 9;
  localparam logic [31:0] ID_VALUE = 32'h5441_5701;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h010;
  localparam logic [11:0] REG_RUNNING = 12'h014;
  localparam logic [11:0] REG_PENDING = 12'h018;
  localparam logic [11:0] REG_ERROR = 12'h01C;
  localparam logic [11:0] REG_LOAD_STATUS = 12'h020;

  localparam logic [11:0] GAIN_MINUS_ONE = 12'h800;

  function automatic logic [11:0] reg_start_ptr(int k);
    return 12'h100 + 12'(16 * k);
  endfunction

  function automatic logic [11:0] reg_cond_sel(int k);
    return 12'h104 + 12'(16 * k);
  endfunction

  // clocks
  real core_period = 0.6896;
  real load_period = 1.0;
  real load_phase = 0.213;

  logic core_clk = 1'b0;
  logic load_clk = 1'b0;
  logic scan_clk = 1'b0;

  // functional clocks stopped while test_mode is 1, core_clk low and load_clk at load_clock_held
  bit core_clock_on = 1'b1;
  bit load_clock_on = 1'b1;
  logic load_clock_held = 1'b0;

  initial begin : core_clock
    real next_edge;
    void'($value$plusargs("period_ns=%f", core_period));
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime) core_clk = core_clock_on ? ~core_clk : 1'b0;
    end
  end

  // load_clk gets its own phase and, with +load_ppm, a frequency offset
  initial begin : load_clock
    real next_edge;
    int ppm;
    int phase_ps;
    ppm = 0;
    phase_ps = 213;
    void'($value$plusargs("load_ppm=%d", ppm));
    void'($value$plusargs("load_phase_ps=%d", phase_ps));
    load_period = 1.0 * (1.0 + ppm / 1.0e6);
    load_phase = phase_ps / 1000.0;
    next_edge = load_phase;
    forever begin
      #(next_edge - $realtime) load_clk = load_clock_on ? ~load_clk : load_clock_held;
      next_edge = next_edge + load_period / 2.0;
    end
  end

  // scan_clk runs only in the test mode phase of the loads test
  real scan_period = 10.0;
  bit scan_clock_on = 1'b0;

  initial begin : scan_clock
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2.0) scan_clk = 1'b1;
      #(scan_period / 2.0) scan_clk = 1'b0;
    end
  end

  // device under test
  wire cfg_clk_out;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic load_rst_n = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;

  logic meas_valid = 1'b0;
  logic [31:0] meas_result = '0;

  wire [MAX_CHANNELS-1:0] dac_valid;
  wire [32*MAX_CHANNELS-1:0] dac_data;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tegmine_awg dut (
    .core_clk       (core_clk),
    .load_clk       (load_clk),
    .scan_clk       (scan_clk),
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // the divider is held while core_rst_n acts, so cfg_clk_out stays low
  int core_low_cycles = 0;
  always @(posedge core_clk) begin
    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles > 6 && cfg_clk_out !== 1'b0)
      fail("cfg_clk_out not held low while core_rst_n acts");
  end

  // cfg_clk_out is core_clk divided by two, so each of its edges falls on a rising core_clk
  // edge, and it toggles on every one while the core domain runs
  realtime core_rise_at = -1.0;
  realtime cfg_rise_at = -1.0;
  int core_high_cycles = 0;
  logic cfg_level = 1'b0;

  bit scan_phase = 1'b0;

  always @(posedge core_clk) core_rise_at = $realtime;

  always @(cfg_clk_out) begin
    if ($realtime > 0.0 && $realtime != core_rise_at && !scan_phase)
      fail("cfg_clk_out changed away from a rising core_clk edge");
    if (cfg_clk_out === 1'b1) cfg_rise_at = $realtime;
  end

  always @(negedge core_clk) begin
    core_high_cycles <= core_rst_n ? core_high_cycles + 1 : 0;
    if (core_high_cycles > 8 && cfg_clk_out === cfg_level)
      fail("cfg_clk_out missed a rising core_clk edge while the core domain runs");
    cfg_level <= cfg_clk_out;
  end

  // the run ends 200 cycles after its first failure
  int failures = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    failures++;
    if (failures <= 12)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  initial begin : stop_on_failure
    wait (failures > 0);
    #(200 * core_period);
    $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $fatal(1, "bench failed");
  end

  real watchdog_ns = 60000.0;

  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL %s: watchdog at %0t", test_name, $realtime);
    $fatal(1, "watchdog");
  end

  // random numbers, one stream for each driver
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned meas_rng_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned stream_rng_state = 64'hD1B5_4A32_D192_ED03;

  function automatic longint unsigned xorshift(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int rnd(int n);
    return int'(xorshift(rng_state) % longint'(n));
  endfunction

  function automatic logic [31:0] rnd32();
    return 32'(xorshift(rng_state) >> 16);
  endfunction

  function automatic logic [31:0] meas_rnd32();
    return 32'(xorshift(meas_rng_state) >> 16);
  endfunction

  function automatic int stream_rnd(int n);
    return int'(xorshift(stream_rng_state) % longint'(n));
  endfunction

  // bready and rready may wait up to axil_ready_hold cycles, drawn from a stream of their own
  // so that other runs keep their sequences
  longint unsigned ready_rng_state = 64'h94D0_49BB_1331_11EB;
  int axil_ready_hold = 0;

  function automatic int ready_delay();
    if (axil_ready_hold <= 0) return 0;
    return int'(xorshift(ready_rng_state) % longint'(axil_ready_hold + 1));
  endfunction

  // reference model and table shadow
  awg_model model;
  int channels = 0;
  int all_mask = 0;

  logic [63:0] shadow_wave [MAX_CHANNELS][1024];
  logic [63:0] shadow_desc [MAX_CHANNELS][128];
  int shadow_cond_sel [MAX_CHANNELS];
  int shadow_start_ptr [MAX_CHANNELS];


  function automatic logic [31:0] apply_gain(logic [31:0] sample, logic [11:0] gi, logic [11:0] gq);
    longint ei;
    longint eq;
    longint a;
    longint b;
    longint i;
    longint q;
    ei = longint'($signed(sample[15:0]));
    eq = longint'($signed(sample[31:16]));
    a = longint'($signed(gi));
    b = longint'($signed(gq));
    i = (ei * a - eq * b + 1024) >>> 11;
    q = (ei * b + eq * a + 1024) >>> 11;
    if (i > 32767) i = 32767;
    if (i < -32768) i = -32768;
    if (q > 32767) q = 32767;
    if (q < -32768) q = -32768;
    return {q[15:0], i[15:0]};
  endfunction

  // measurement port
  typedef struct {
    longint at;
    logic [31:0] value;
  } meas_entry_t;

  meas_entry_t meas_queue [$];
  int meas_rate = 0;
  bit meas_hold = 1'b1;
  bit meas_hold_core = 1'b0;
  longint meas_count = 0;

  function automatic void meas_at(longint at, logic [31:0] value);
    meas_entry_t entry;
    int i;
    if (at <= cycle)
      fail($sformatf("bench: result for cycle %0d scheduled too late", at));
    entry.at = at;
    entry.value = value;
    i = 0;
    while (i < meas_queue.size() && meas_queue[i].at <= at) i++;
    meas_queue.insert(i, entry);
  endfunction

  always @(negedge core_clk) begin : measurement_driver
    logic hit;
    logic [31:0] value;
    hit = 1'b0;
    value = meas_rnd32();
    if (meas_hold_core) meas_queue.delete();
    while (meas_queue.size() > 0 && meas_queue[0].at <= cycle) begin
      if (meas_queue[0].at == cycle) begin
        hit = 1'b1;
        value = meas_queue[0].value;
      end
      void'(meas_queue.pop_front());
    end
    if (!hit && !meas_hold && !meas_hold_core && meas_rate > 0)
      hit = int'(xorshift(meas_rng_state) % longint'(meas_rate)) == 0;
    meas_valid <= hit;
    meas_result <= value;
    if (hit) begin
      meas_count++;
      if (model != null) model.meas(cycle, value);
    end
  end

  // AXI4-Stream master on load_clk
  logic [64:0] stream_queue [$];
  int stream_gap_pct = 0;
  longint stream_accepted = 0;
  bit stream_abort = 1'b0;
  bit stream_handshake = 1'b0;

  initial begin : stream_driver
    forever begin
      @(negedge load_clk);
      if (stream_handshake) begin
        void'(stream_queue.pop_front());
        stream_accepted++;
      end
      if (stream_abort) begin
        stream_queue.delete();
        s_axis_tvalid = 1'b0;
        stream_abort = 1'b0;
      end
      if (!s_axis_tvalid || stream_handshake) begin
        if (stream_queue.size() > 0 && stream_rnd(100) >= stream_gap_pct) begin
          s_axis_tvalid = 1'b1;
          {s_axis_tlast, s_axis_tdata} = stream_queue[0];
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = stream_rnd(2) == 1;
          s_axis_tdata = {32'(xorshift(stream_rng_state)), 32'(xorshift(stream_rng_state))};
        end
      end
      stream_handshake = s_axis_tvalid && s_axis_tready;
    end
  end

  function automatic logic [63:0] packet_header(int ch, bit mem, int start, int count);
    logic [63:0] header;
    header = '0;
    header[3:0] = 4'(ch);
    header[8] = mem;
    header[25:16] = 10'(start);
    header[42:32] = 11'(count);
    return header;
  endfunction

  function automatic void stream_push(logic [63:0] word, bit last);
    stream_queue.push_back({last, word});
  endfunction

  task automatic stream_drain();
    wait (stream_queue.size() == 0);
  endtask

  // sends a good packet of the shadow contents and gives the words to the model
  function automatic void load_range(int ch, bit mem, int start, int count);
    logic [63:0] word;
    stream_push(packet_header(ch, mem, start, count), 1'b0);
    for (int i = 0; i < count; i++) begin
      word = mem ? shadow_desc[ch][start + i] : shadow_wave[ch][start + i];
      stream_push(word, i == count - 1);
      model.table_write(ch, mem, start + i, word, cycle);
    end
  endfunction

  // AXI4-Lite master on cfg_clk_out. Inputs change only in the high phase of
  // cfg_clk_out and handshakes are sampled at core_clk falling edges in the low
  // phase, so the bench keeps working while core_rst_n stops the clock.
  bit axil_abort = 1'b0;
  bit axil_write_busy = 1'b0;
  bit axil_read_busy = 1'b0;
  longint axil_aw_cycle = 0;
  longint axil_ar_cycle = 0;
  longint axil_ar_history [$];
  int axil_writes_open = 0;
  int axil_reads_open = 0;

  task automatic cfg_wait_high();
    do @(negedge core_clk); while (cfg_clk_out !== 1'b1);
  endtask

  task automatic cfg_edge(output logic aw, output logic w, output logic b, output logic ar, output logic r,
                          output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata,
                          output longint at);
    bit seen_low;
    seen_low = 1'b0;
    aw = 0;
    w = 0;
    b = 0;
    ar = 0;
    r = 0;
    bresp = 0;
    rresp = 0;
    rdata = 0;
    at = 0;
    forever begin
      @(negedge core_clk);
      if (axil_abort) return;
      if (cfg_clk_out === 1'b0) begin
        seen_low = 1'b1;
        aw = s_axil_awvalid && s_axil_awready;
        w = s_axil_wvalid && s_axil_wready;
        b = s_axil_bvalid && s_axil_bready;
        ar = s_axil_arvalid && s_axil_arready;
        r = s_axil_rvalid && s_axil_rready;
        bresp = s_axil_bresp;
        rresp = s_axil_rresp;
        rdata = s_axil_rdata;
        at = cycle;
      end else if (seen_low) begin
        return;
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    logic aw, w, b, ar, r;
    logic [1:0] bresp, rresp;
    logic [31:0] rdata;
    longint at;
    bit aw_done, w_done;
    int hold;
    while (axil_write_busy) @(negedge core_clk);
    axil_write_busy = 1'b1;
    resp = 2'b11;
    cfg_wait_high();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    while (!(aw_done && w_done) && !axil_abort) begin
      cfg_edge(aw, w, b, ar, r, bresp, rresp, rdata, at);
      if (aw && !aw_done) begin
        aw_done = 1'b1;
        axil_aw_cycle = at;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(rnd(4096));
      end
      if (w && !w_done) begin
        w_done = 1'b1;
        axil_writes_open++;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = rnd32();
      end
    end
    hold = ready_delay();
    s_axil_bready = hold == 0;
    b = 1'b0;
    while (!b && !axil_abort) begin
      cfg_edge(aw, w, b, ar, r, bresp, rresp, rdata, at);
      if (hold > 0) begin
        hold--;
        if (hold == 0) s_axil_bready = 1'b1;
      end
    end
    if (b) begin
      resp = bresp;
      axil_writes_open--;
    end
    s_axil_bready = 1'b0;
    if (axil_abort) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
    end
    axil_write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic aw, w, b, ar, r;
    logic [1:0] bresp, rresp;
    logic [31:0] rdata;
    longint at;
    int hold;
    while (axil_read_busy) @(negedge core_clk);
    axil_read_busy = 1'b1;
    resp = 2'b11;
    data = '0;
    cfg_wait_high();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    ar = 1'b0;
    while (!ar && !axil_abort)
      cfg_edge(aw, w, b, ar, r, bresp, rresp, rdata, at);
    if (ar) begin
      axil_reads_open++;
      axil_ar_cycle = at;
      axil_ar_history.push_back(at);
      if (axil_ar_history.size() > 16) void'(axil_ar_history.pop_front());
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(rnd(4096));
    hold = ready_delay();
    s_axil_rready = hold == 0;
    r = 1'b0;
    while (!r && !axil_abort) begin
      cfg_edge(aw, w, b, ar, r, bresp, rresp, rdata, at);
      if (hold > 0) begin
        hold--;
        if (hold == 0) s_axil_rready = 1'b1;
      end
    end
    if (r) begin
      resp = rresp;
      data = rdata;
      axil_reads_open--;
    end
    s_axil_rready = 1'b0;
    axil_read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axil_write(addr, data, strb, resp);
    if (resp !== 2'b00)
      fail($sformatf("write 0x%03h: response %0d, expected OKAY", addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("read 0x%03h: response %0d, expected OKAY", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1,
                            input string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read 0x%03h %s: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, what, data, value, mask));
  endtask

  task automatic set_cond_sel(int ch, int sel);
    shadow_cond_sel[ch] = sel;
    reg_write(reg_cond_sel(ch), 32'(sel));
    model.set_cond_sel(ch, sel);
  endtask

  task automatic set_start_ptr(int ch, int ptr);
    shadow_start_ptr[ch] = ptr;
    reg_write(reg_start_ptr(ch), 32'(ptr));
  endtask

  function automatic int load_count(logic [31:0] status);
    return int'(status[31:16]);
  endfunction

  // waits until the whole write path is empty, as LOAD_STATUS bit 0 shows it
  task automatic wait_load_done(int limit = 20000);
    logic [31:0] status;
    longint limit_cycle;
    stream_drain();
    repeat (24) @(negedge core_clk);
    limit_cycle = cycle + limit;
    do begin
      reg_read(REG_LOAD_STATUS, status);
      if (cycle > limit_cycle) begin
        fail($sformatf("write path not empty, LOAD_STATUS 0x%08h", status));
        return;
      end
    end while (status[0] !== 1'b1);
    model.settle(axil_ar_cycle);
  endtask

  // DAC monitor. Outputs are recorded as they appear and compared with the
  // model LAG cycles later, because the model must hear of a start before
  // f - 14 and of a stop before its last sample, and the bench learns both
  // only from the DAC port.
  localparam int LAG = 40;
  localparam int RING = 64;

  typedef enum int {
    CH_IDLE,
    CH_ARMED,
    CH_RESTART,
    CH_STOPPING
  } chan_state_t;

  chan_state_t chan_state [MAX_CHANNELS];
  longint chan_deadline [MAX_CHANNELS];
  longint chan_first [MAX_CHANNELS];
  logic [31:0] chan_first_data [MAX_CHANNELS];
  int chan_ptr [MAX_CHANNELS];
  logic [31:0] chan_restart_sample [MAX_CHANNELS];
  int chan_quiet [MAX_CHANNELS];
  longint chan_last_valid [MAX_CHANNELS];
  longint chan_valid_count [MAX_CHANNELS];
  longint chan_model_changed [MAX_CHANNELS];
  bit chan_model_running [MAX_CHANNELS];
  bit chan_model_error [MAX_CHANNELS];
  logic ring_valid [MAX_CHANNELS][RING];
  logic [31:0] ring_data [MAX_CHANNELS][RING];
  bit monitor_on = 1'b0;
  longint compare_from = 0;
  longint compared = -1;
  longint compared_samples = 0;
  longint grace_from [$];
  longint grace_until [$];

  typedef struct {
    longint at;
    int ch;
    bit equal;
    logic [15:0] q;
    string what;
  } expect_t;

  expect_t expects [$];

  // samples read back from the offset binary of the port
  function automatic logic [31:0] port_sample(logic [31:0] word);
    return word ^ DAC_MID_SCALE;
  endfunction

  function automatic logic [15:0] dac_q(int ch);
    logic [31:0] sample;
    sample = port_sample(dac_data[32 * ch +: 32]);
    return sample[31:16];
  endfunction

  // expects (or forbids) a sample whose Q part is q at the DAC port of ch in cycle at
  function automatic void expect_q(longint at, int ch, bit equal, logic [15:0] q, string what);
    expect_t entry;
    if (at <= cycle)
      fail($sformatf("bench: expectation for cycle %0d scheduled too late (%s)", at, what));
    entry.at = at;
    entry.ch = ch;
    entry.equal = equal;
    entry.q = q;
    entry.what = what;
    expects.push_back(entry);
  endfunction

  function automatic void check_expectations();
    bit hit;
    for (int i = expects.size() - 1; i >= 0; i--) begin
      if (expects[i].at <= cycle) begin
        hit = dac_valid[expects[i].ch] && dac_q(expects[i].ch) == expects[i].q;
        if (hit != expects[i].equal)
          fail($sformatf("channel %0d %s: DAC valid %0d Q 0x%04h, expected %s Q 0x%04h",
                         expects[i].ch, expects[i].what, dac_valid[expects[i].ch], dac_q(expects[i].ch),
                         expects[i].equal ? "" : "anything but", expects[i].q));
        expects.delete(i);
      end
    end
  endfunction

  function automatic void found_start(int ch, logic [31:0] data);
    chan_first[ch] = cycle;
    chan_first_data[ch] = data;
    model.start(ch, chan_ptr[ch], cycle);
    chan_state[ch] = CH_IDLE;
  endfunction

  function automatic longint max_cycle(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic void watch_channel(int ch);
    logic valid;
    logic [31:0] data;
    logic [31:0] sample;
    valid = dac_valid[ch];
    data = dac_data[32 * ch +: 32];
    sample = port_sample(data);
    ring_valid[ch][cycle % RING] = valid;
    ring_data[ch][cycle % RING] = data;
    if (valid) begin
      chan_valid_count[ch]++;
      chan_last_valid[ch] = cycle;
    end
    case (chan_state[ch])
      CH_ARMED: begin
        if (valid) begin
          found_start(ch, sample);
        end else if (cycle > chan_deadline[ch]) begin
          fail($sformatf("channel %0d: start segment %0d never reached the DAC port", ch, chan_ptr[ch]));
          chan_state[ch] = CH_IDLE;
        end
      end
      // the old sequence ends as for a stop, 13 cycles ahead of the new one
      CH_RESTART: begin
        if (valid && sample == chan_restart_sample[ch] && chan_quiet[ch] >= 13) begin
          found_start(ch, sample);
        end else if (cycle > chan_deadline[ch]) begin
          fail($sformatf("channel %0d: restart at segment %0d never reached the DAC port", ch, chan_ptr[ch]));
          chan_state[ch] = CH_IDLE;
        end
      end
      CH_STOPPING: begin
        if (cycle >= chan_deadline[ch]) begin
          if (valid)
            fail($sformatf("channel %0d: still playing 32 cycles after the stop handshake", ch));
          model.stop(ch, max_cycle(chan_last_valid[ch], compared));
          chan_state[ch] = CH_IDLE;
        end
      end
      default: ;
    endcase
    chan_quiet[ch] = valid ? 0 : chan_quiet[ch] + 1;
  endfunction

  function automatic void compare_cycle(longint c);
    bit skip;
    bit model_valid;
    bit [31:0] model_data;
    bit [31:0] model_old;
    bit unsure;
    logic valid;
    logic [31:0] data;
    skip = 1'b0;
    if (grace_from.size() > 0 && c >= grace_from[0]) begin
      if (c == grace_from[0]) model.reset_core();
      if (c < grace_until[0]) begin
        skip = 1'b1;
      end else begin
        void'(grace_from.pop_front());
        void'(grace_until.pop_front());
      end
    end
    if (!skip) begin
      for (int ch = 0; ch < channels; ch++) begin
        model.step_either(ch, c, model_valid, model_data, model_old, unsure);
        if (model_valid) compared_samples++;
        valid = ring_valid[ch][c % RING];
        data = ring_data[ch][c % RING];
        if (!valid && data !== DAC_MID_SCALE)
          fail($sformatf("channel %0d DAC cycle %0d: dac_data 0x%08h while dac_valid is low, not mid-scale",
                         ch, c, data));
        else if (valid !== model_valid || (valid && data !== model_data && data !== model_old))
          fail($sformatf("channel %0d DAC cycle %0d: valid %0d data 0x%08h, model valid %0d data 0x%08h",
                         ch, c, valid, data, model_valid, model_data));
        if (model.running(ch) != chan_model_running[ch] || model.error(ch) != chan_model_error[ch]) begin
          chan_model_running[ch] = model.running(ch);
          chan_model_error[ch] = model.error(ch);
          chan_model_changed[ch] = c;
        end
      end
    end
    compared = c;
    while (model.api_errors.size() > 0) begin
      fail($sformatf("model: %s", model.api_errors[0]));
      void'(model.api_errors.pop_front());
    end
  endfunction

  always @(negedge core_clk) begin : dac_monitor
    if (monitor_on) begin
      for (int ch = 0; ch < channels; ch++) watch_channel(ch);
      check_expectations();
      if (cycle - LAG >= compare_from) compare_cycle(cycle - LAG);
    end
  end

  // mid-scale at every DAC port, judged without the model
  // The E7 register clears on the fourth edge after core_rst_n falls (two synchronizer flops and
  // the spine stage come first), so reset cycles are judged from the fifth, which also allows for
  // an assertion that meets an edge.
  localparam int RESET_EDGES = 5;

  int reset_edges = 0;
  bit port_check_on = 1'b0;
  longint idle_words = 0;
  longint reset_words = 0;

  // the first fault of each port before CONFIG gives the channel count
  string early_fault [MAX_CHANNELS] = '{default: ""};

  function automatic string port_fault(int ch, bit in_reset, logic valid, logic [31:0] data);
    if (in_reset)
      return $sformatf("channel %0d: dac_valid %b dac_data 0x%08h in core reset, expected no sample and mid-scale",
                       ch, valid, data);
    return $sformatf("channel %0d: dac_data 0x%08h while dac_valid is low, not mid-scale", ch, data);
  endfunction

  function automatic void check_dac_ports();
    bit in_reset;
    logic valid;
    logic [31:0] data;
    in_reset = reset_edges >= RESET_EDGES;
    if (in_reset) port_check_on = 1'b1;
    if (!port_check_on) return;
    for (int ch = 0; ch < MAX_CHANNELS; ch++) begin
      if (channels == 0 || ch < channels) begin
        valid = dac_valid[ch];
        data = dac_data[32 * ch +: 32];
        if ((in_reset && valid !== 1'b0) || (valid !== 1'b1 && data !== DAC_MID_SCALE)) begin
          if (channels > 0) begin
            fail(port_fault(ch, in_reset, valid, data));
          end else if (early_fault[ch] == "") begin
            early_fault[ch] = $sformatf("%s, in cycle %0d", port_fault(ch, in_reset, valid, data), cycle);
          end
        end else if (in_reset) begin
          reset_words++;
        end else if (valid !== 1'b1) begin
          idle_words++;
        end
      end
    end
  endfunction

  function automatic void report_early_faults();
    for (int ch = 0; ch < channels; ch++)
      if (early_fault[ch] != "") fail(early_fault[ch]);
  endfunction

  // the core domain runs on scan_clk in test mode
  always @(posedge core_clk) if (!scan_phase) reset_edges <= core_rst_n ? 0 : reset_edges + 1;
  always @(posedge scan_clk) if (scan_phase) reset_edges <= core_rst_n ? 0 : reset_edges + 1;
  always @(negedge core_clk) if (!scan_phase) check_dac_ports();
  always @(negedge scan_clk) if (scan_phase) check_dac_ports();

  // channel control through CTRL
  task automatic arm_channels(int mask, int limit);
    for (int ch = 0; ch < channels; ch++) begin
      if (mask[ch]) begin
        chan_ptr[ch] = shadow_start_ptr[ch];
        chan_state[ch] = CH_ARMED;
        chan_deadline[ch] = cycle + limit;
      end
    end
  endtask

  task automatic start_channels(int mask, int limit = 3000);
    arm_channels(mask, limit);
    reg_write(REG_CTRL, 32'(mask & all_mask));
  endtask

  // waits for the first samples of every channel in mask and checks that they
  // left in one cycle
  task automatic wait_started(int mask, output longint first);
    bit done;
    first = -1;
    do begin
      @(negedge core_clk);
      done = 1'b1;
      for (int ch = 0; ch < channels; ch++)
        if (mask[ch] && (chan_state[ch] == CH_ARMED || chan_state[ch] == CH_RESTART)) done = 1'b0;
    end while (!done);
    for (int ch = 0; ch < channels; ch++) begin
      if (mask[ch]) begin
        if (first < 0) first = chan_first[ch];
        else if (chan_first[ch] != first)
          fail($sformatf("channel %0d first sample in cycle %0d, other channels of the same start in %0d",
                         ch, chan_first[ch], first));
      end
    end
  endtask

  task automatic start_and_wait(int mask);
    longint first;
    start_channels(mask);
    wait_started(mask, first);
  endtask

  // a start with the write path empty must show its first sample within 48
  // cycles of the CTRL handshake
  task automatic start_promptly(int mask);
    longint first;
    longint handshake;
    start_channels(mask);
    handshake = axil_aw_cycle;
    wait_started(mask, first);
    if (first - handshake > 48)
      fail($sformatf("first sample %0d cycles after the CTRL handshake", first - handshake));
  endtask

  function automatic logic [31:0] first_sample(int ch, int ptr);
    logic [63:0] desc;
    desc = shadow_desc[ch][ptr];
    return apply_gain(shadow_wave[ch][desc[9:0]][31:0], desc[32:21], desc[44:33]);
  endfunction

  // restarts running channels; the start segment must be code 0 and its first
  // sample must not appear in the program that is playing
  task automatic restart_channels(int mask, int limit = 3000);
    longint first;
    for (int ch = 0; ch < channels; ch++) begin
      if (mask[ch]) begin
        chan_ptr[ch] = shadow_start_ptr[ch];
        chan_restart_sample[ch] = first_sample(ch, shadow_start_ptr[ch]);
        chan_state[ch] = CH_RESTART;
        chan_deadline[ch] = cycle + limit;
      end
    end
    reg_write(REG_CTRL, 32'(mask & all_mask));
    wait_started(mask, first);
  endtask

  task automatic stop_channels(int mask, bit with_start = 1'b0);
    bit done;
    for (int ch = 0; ch < channels; ch++) begin
      if (mask[ch]) begin
        chan_state[ch] = CH_STOPPING;
        chan_deadline[ch] = cycle + 1000;
      end
    end
    reg_write(REG_CTRL, (32'(mask & all_mask) << 16) | (with_start ? 32'(mask & all_mask) : 32'h0));
    for (int ch = 0; ch < channels; ch++)
      if (mask[ch]) chan_deadline[ch] = axil_aw_cycle + 33;
    do begin
      @(negedge core_clk);
      done = 1'b1;
      for (int ch = 0; ch < channels; ch++)
        if (mask[ch] && chan_state[ch] == CH_STOPPING) done = 1'b0;
    end while (!done);
  endtask

  // compares RUNNING and ERROR with the model for channels whose state has been
  // steady around the read
  task automatic check_status();
    logic [31:0] running;
    logic [31:0] error;
    longint at;
    reg_read(REG_RUNNING, running);
    at = axil_ar_cycle;
    reg_read(REG_ERROR, error);
    wait (compared > at + 24);
    for (int ch = 0; ch < channels; ch++) begin
      if (chan_model_changed[ch] < at - 40 && chan_state[ch] == CH_IDLE) begin
        if (running[ch] !== chan_model_running[ch])
          fail($sformatf("RUNNING bit %0d is %0d, model %0d", ch, running[ch], chan_model_running[ch]));
        if (error[ch] !== chan_model_error[ch])
          fail($sformatf("ERROR bit %0d is %0d, model %0d", ch, error[ch], chan_model_error[ch]));
      end
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // waits until the channels in mask have played out their programs
  task automatic wait_stopped(int mask, int limit = 20000);
    bit done;
    longint limit_cycle;
    limit_cycle = cycle + limit;
    do begin
      @(negedge core_clk);
      done = 1'b1;
      for (int ch = 0; ch < channels; ch++)
        if (mask[ch] && (chan_model_running[ch] || chan_state[ch] != CH_IDLE)) done = 1'b0;
      if (cycle > limit_cycle) begin
        fail("channels did not stop");
        done = 1'b1;
      end
    end while (!done);
    wait_cycles(16);
  endtask

  // resets
  bit tready_low_check = 1'b0;
  bit axil_low_check = 1'b0;

  always @(negedge load_clk) begin : tready_check
    if (tready_low_check && s_axis_tready === 1'b1)
      fail("s_axis_tready high while the table loader is in reset");
  end

  always @(negedge core_clk) begin : axil_reset_check
    if (axil_low_check && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite ready or valid high while the register file is in reset");
  end

  // a response only for a transfer that is outstanding
  always @(negedge core_clk) begin : axil_response_check
    if (monitor_on && cfg_rst_n && !axil_abort && cfg_clk_out === 1'b0) begin
      if (s_axil_bvalid === 1'b1 && axil_writes_open <= 0)
        fail("s_axil_bvalid high with no write outstanding");
      if (s_axil_rvalid === 1'b1 && axil_reads_open <= 0)
        fail("s_axil_rvalid high with no read outstanding");
    end
  end

  // AXI4-Lite outputs are registered on cfg_clk, so they change only at rising edges of
  // cfg_clk_out, and never while core_rst_n holds it
  always @(s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
           s_axil_rresp, s_axil_rdata) begin
    if ($realtime > 0.0 && $realtime != cfg_rise_at)
      fail("AXI4-Lite output changed away from a rising edge of cfg_clk_out");
  end

  // AXI4-Lite handshakes judged at the rising edges of cfg_clk_out, which sample the values
  // of the cycle that they end. The next-cycle rules apply from 16 edges after the resets.
  int axil_edges = 0;
  bit axil_write_open = 1'b0;
  bit axil_read_open = 1'b0;
  bit axil_write_asked = 1'b0;
  bit axil_read_asked = 1'b0;
  int axil_b_wait = -1;
  int axil_r_wait = -1;
  logic [1:0] axil_bresp_held;
  logic [1:0] axil_rresp_held;
  logic [31:0] axil_rdata_held;

  always @(negedge core_clk) begin
    if (!cfg_rst_n || !core_rst_n || axil_abort) axil_edges = 0;
  end

  always @(posedge cfg_clk_out) begin : axil_edge_check
    bit settled;
    bit write_was_open;
    bit read_was_open;
    settled = axil_edges >= 16;
    if (axil_edges < 16) axil_edges++;
    if (!cfg_rst_n || axil_abort) begin
      axil_edges = 0;
      axil_write_open = 1'b0;
      axil_read_open = 1'b0;
      axil_write_asked = 1'b0;
      axil_read_asked = 1'b0;
      axil_b_wait = -1;
      axil_r_wait = -1;
    end else begin
      // address and data together, in the cycle after the request, for one cycle
      if (s_axil_awready !== s_axil_wready)
        fail("s_axil_awready and s_axil_wready differ");
      if (s_axil_awready === 1'b1 && !(axil_write_asked || !settled))
        fail("s_axil_awready high without a write request at the edge before");
      if (axil_write_asked && settled && s_axil_awready !== 1'b1)
        fail("write request not accepted in the next cycle");
      if (s_axil_arready === 1'b1 && !(axil_read_asked || !settled))
        fail("s_axil_arready high without a read request at the edge before");
      if (axil_read_asked && settled && s_axil_arready !== 1'b1)
        fail("read request not accepted in the next cycle");

      // responses follow their handshakes and hold until taken
      if (axil_b_wait >= 0) begin
        if (s_axil_bvalid === 1'b1) begin
          axil_b_wait = -1;
          axil_bresp_held = s_axil_bresp;
        end else if (++axil_b_wait > 2) begin
          fail("s_axil_bvalid not raised after the write handshake");
          axil_b_wait = -1;
        end
      end else if (s_axil_bvalid === 1'b1 && s_axil_bresp !== axil_bresp_held) begin
        fail("s_axil_bresp changed while s_axil_bvalid waits for s_axil_bready");
      end
      if (axil_r_wait >= 0) begin
        if (s_axil_rvalid === 1'b1) begin
          axil_r_wait = -1;
          axil_rresp_held = s_axil_rresp;
          axil_rdata_held = s_axil_rdata;
        end else if (++axil_r_wait > 2) begin
          fail("s_axil_rvalid not raised after the read handshake");
          axil_r_wait = -1;
        end
      end else if (s_axil_rvalid === 1'b1 && (s_axil_rresp !== axil_rresp_held || s_axil_rdata !== axil_rdata_held)) begin
        fail("s_axil_rdata or s_axil_rresp changed while s_axil_rvalid waits for s_axil_rready");
      end
      if (axil_write_open && axil_b_wait < 0 && s_axil_bvalid !== 1'b1)
        fail("s_axil_bvalid dropped before s_axil_bready");
      if (axil_read_open && axil_r_wait < 0 && s_axil_rvalid !== 1'b1)
        fail("s_axil_rvalid dropped before s_axil_rready");

      // state after this edge; a request seen at the edge of a response handshake is
      // still behind an outstanding transfer
      write_was_open = axil_write_open;
      read_was_open = axil_read_open;
      if (axil_write_open && axil_b_wait < 0 && s_axil_bready === 1'b1)
        axil_write_open = 1'b0;
      if (axil_read_open && axil_r_wait < 0 && s_axil_rready === 1'b1)
        axil_read_open = 1'b0;
      if (s_axil_awready === 1'b1 && s_axil_awvalid && s_axil_wvalid) begin
        axil_write_open = 1'b1;
        axil_b_wait = 0;
      end
      if (s_axil_arready === 1'b1 && s_axil_arvalid) begin
        axil_read_open = 1'b1;
        axil_r_wait = 0;
      end
      axil_write_asked = !write_was_open && s_axil_awready !== 1'b1 && s_axil_awvalid && s_axil_wvalid;
      axil_read_asked = !read_was_open && s_axil_arready !== 1'b1 && s_axil_arvalid;
    end
  end

  task automatic enter_core_reset();
    core_rst_n = 1'b0;
    meas_hold_core = 1'b1;
    for (int ch = 0; ch < channels; ch++) chan_state[ch] = CH_IDLE;
    grace_from.push_back(cycle);
    grace_until.push_back(cycle + 16);
    expects.delete();
    fork
      begin
        #(6 * load_period);
        if (!core_rst_n) tready_low_check = 1'b1;
      end
    join_none
  endtask

  // results resume 40 cycles after the release
  task automatic leave_core_reset();
    core_rst_n = 1'b1;
    tready_low_check = !load_rst_n;
    fork
      begin
        #(40 * core_period);
        if (core_rst_n) begin
          wait (!meas_hold);
          meas_hold_core = 1'b0;
        end
      end
    join_none
  endtask

  task automatic enter_load_reset(bit host_aborts);
    load_rst_n = 1'b0;
    if (host_aborts) stream_abort = 1'b1;
    model.reset_load();
    fork
      begin
        #(6 * load_period);
        if (!load_rst_n) tready_low_check = 1'b1;
      end
    join_none
  endtask

  task automatic leave_load_reset();
    load_rst_n = 1'b1;
    tready_low_check = !core_rst_n;
  endtask

  task automatic enter_cfg_reset();
    cfg_rst_n = 1'b0;
    axil_abort = 1'b1;
    model.reset_cfg();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    fork
      begin
        #(6 * core_period);
        if (!cfg_rst_n && core_rst_n) axil_low_check = 1'b1;
      end
    join_none
  endtask

  task automatic leave_cfg_reset();
    axil_low_check = 1'b0;
    cfg_rst_n = 1'b1;
    axil_abort = 1'b0;
    axil_write_busy = 1'b0;
    axil_read_busy = 1'b0;
    axil_writes_open = 0;
    axil_reads_open = 0;
    for (int ch = 0; ch < channels; ch++) begin
      shadow_start_ptr[ch] = 0;
      shadow_cond_sel[ch] = ch;
    end
  endtask

  // programs and tables
  function automatic logic [63:0] make_desc(int start, int len, int code, int next_ptr, int taken_ptr,
                                            logic [11:0] gi = GAIN_MINUS_ONE, logic [11:0] gq = 12'h000);
    logic [63:0] desc;
    desc = '0;
    desc[9:0] = 10'(start);
    desc[20:10] = 11'(len);
    desc[32:21] = gi;
    desc[44:33] = gq;
    desc[51:45] = 7'(next_ptr);
    desc[58:52] = 7'(taken_ptr);
    desc[61:59] = 3'(code);
    return desc;
  endfunction

  function automatic void put_desc(int ch, int index, int start, int len, int code, int next_ptr, int taken_ptr,
                                   logic [11:0] gi = GAIN_MINUS_ONE, logic [11:0] gq = 12'h000);
    shadow_desc[ch][index] = make_desc(start, len, code, next_ptr, taken_ptr, gi, gq);
  endfunction

  // Tagged samples leave the gain of -1 as I = tag, Q = sample number, so the
  // Q part at the DAC port names the waveform word that a sample came from.
  function automatic logic [15:0] tag_of(int ch, int number);
    return 16'((ch * 2311 + number * 37) % 16000 + 256);
  endfunction

  function automatic void put_wave_tagged(int ch, int start, int count);
    int a;
    logic [15:0] q0, q1;
    for (int w = start; w < start + count; w++) begin
      a = w % 1024;
      q0 = 16'(2 * a);
      q1 = 16'(2 * a + 1);
      shadow_wave[ch][a] = {-q1, -tag_of(ch, 2 * a + 1), -q0, -tag_of(ch, 2 * a)};
    end
  endfunction

  function automatic logic [15:0] random_value();
    case (rnd(16))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'hFFFF;
      default: return 16'(rnd32());
    endcase
  endfunction

  function automatic void put_wave_random(int ch, int start, int count);
    for (int w = start; w < start + count; w++)
      shadow_wave[ch][w % 1024] = {random_value(), random_value(), random_value(), random_value()};
  endfunction

  function automatic logic [11:0] random_gain();
    case (rnd(10))
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h400;
      3: return 12'h001;
      4: return 12'hFFF;
      5: return 12'h000;
      default: return 12'(rnd32());
    endcase
  endfunction

  // A random program of segs segments at descriptors base .. base+segs-1 in a
  // scrambled order, each with its own waveform words from word_base on.
  // bad_pct and stop_pct add bad descriptors and code 3.
  function automatic int random_program(int ch, int base, int segs, int word_base, int min_len, int max_len,
                                        int wait_pct, int stop_pct, int bad_pct, bit tagged_samples, output int word_end);
    int order [128];
    int word;
    int len;
    int code;
    int roll;
    int index;
    for (int i = 0; i < segs; i++) order[i] = base + i;
    for (int i = segs - 1; i > 0; i--) begin
      int j;
      int t;
      j = rnd(i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    word = word_base;
    for (int i = 0; i < segs; i++) begin
      len = min_len + rnd(max_len - min_len + 1);
      roll = rnd(100);
      if (i == 0) code = 0;
      else if (roll < bad_pct) code = 5 + rnd(3);
      else if (roll < bad_pct + stop_pct) code = 3;
      else if (roll < bad_pct + stop_pct + wait_pct) code = 4;
      else code = rnd(3);
      if (i != 0 && code >= 5 && rnd(2) == 0) begin
        code = rnd(3);
        len = 0;
      end
      index = order[i];
      put_desc(ch, index, word % 1024, len, code, order[rnd(segs)], order[rnd(segs)],
               tagged_samples ? GAIN_MINUS_ONE : random_gain(), tagged_samples ? 12'h000 : random_gain());
      if (tagged_samples) put_wave_tagged(ch, word, len);
      else put_wave_random(ch, word, len);
      word = word + len;
    end
    word_end = word;
    return order[0];
  endfunction

  // set-up after the first reset
  task automatic bench_init();
    logic [31:0] config_value;
    logic [31:0] id_value;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    meas_rng_state = meas_rng_state ^ (longint'(seed) * 64'h0000_0001_0000_0193);
    stream_rng_state = stream_rng_state ^ (longint'(seed) * 64'h0000_0010_0000_0C2B);
    ready_rng_state = ready_rng_state ^ (longint'(seed) * 64'h0000_0100_0000_0D4F);
    for (int i = 0; i < 8; i++) begin
      void'(xorshift(rng_state));
      void'(xorshift(meas_rng_state));
      void'(xorshift(stream_rng_state));
      void'(xorshift(ready_rng_state));
    end
    for (int ch = 0; ch < MAX_CHANNELS; ch++) begin
      chan_state[ch] = CH_IDLE;
      chan_quiet[ch] = 0;
      chan_last_valid[ch] = 0;
      chan_valid_count[ch] = 0;
      chan_model_running[ch] = 1'b0;
      chan_model_error[ch] = 1'b0;
      chan_model_changed[ch] = 0;
      shadow_cond_sel[ch] = ch;
      shadow_start_ptr[ch] = 0;
      for (int a = 0; a < 1024; a++) shadow_wave[ch][a] = '0;
      for (int a = 0; a < 128; a++) shadow_desc[ch][a] = '0;
    end

    // power-on reset of all three domains; cfg_rst_n is released last
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    load_rst_n = 1'b0;
    #(24 * core_period);
    load_rst_n = 1'b1;
    #(3.3 * core_period);
    core_rst_n = 1'b1;
    #(12 * core_period);
    cfg_rst_n = 1'b1;

    reg_read(REG_ID, id_value);
    if (id_value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id_value, ID_VALUE));
    reg_read(REG_CONFIG, config_value);
    channels = int'(config_value[7:0]);
    if (channels < 4 || channels > MAX_CHANNELS) begin
      fail($sformatf("CONFIG reads %0d channels, outside 4 to 9", channels));
      channels = 4;
    end
    all_mask = (1 << channels) - 1;
    report_early_faults();
    model = new(channels);
    compare_from = cycle + LAG + 1;
    meas_hold = 1'b0;
    monitor_on = 1'b1;
    $display("bench: test %s, seed %0d, %0d channels, core_clk %0.4f ns, load_clk %0.5f ns",
             test_name, seed, channels, core_period, load_period);
  endtask

  `include "tegmine_awg_tests.svh"

  initial begin : main
    longint first;
    void'($value$plusargs("test=%s", test_name));
    bench_init();
    case (test_name)
      "workload": test_workload();
      "deadline": test_deadline();
      "segments": test_segments();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "loads": test_loads();
      "axil": test_axil();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(LAG + 8);
    if (expects.size() != 0)
      fail($sformatf("%0d expectations never checked", expects.size()));
    if (failures == 0) begin
      $display("bench: %0d core cycles, %0d samples compared, %0d results, %0d stream words",
               cycle, compared_samples, meas_count, stream_accepted);
      $display("bench: %0d idle and %0d reset port words at mid-scale", idle_words, reset_words);
      $display("BENCH PASS");
      $finish;
    end
    wait_cycles(400);
  end

endmodule
