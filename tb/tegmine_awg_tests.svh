task automatic wait_sample(input int ch, input logic [15:0] q, output longint at, input int limit = 3000);
  longint limit_cycle;
  limit_cycle = cycle + limit;
  at = -1;
  forever begin
    @(negedge core_clk);
    if (dac_valid[ch] && dac_q(ch) == q) begin
      at = cycle;
      return;
    end
    if (cycle > limit_cycle) begin
      fail($sformatf("channel %0d: sample Q 0x%04h never came", ch, q));
      return;
    end
  end
endtask

function automatic longint max2(longint a, longint b);
  return a > b ? a : b;
endfunction

// a port must accept again within 16 cycles of its own clock after the last
// reset that reaches it has risen
task automatic expect_stream_resumes();
  longint accepted;
  accepted = stream_accepted;
  repeat (17) @(negedge load_clk);
  if (stream_accepted == accepted && stream_queue.size() > 0)
    fail("AXI4-Stream port accepts nothing 16 load_clk cycles after its reset");
endtask

// 16 cfg_clk cycles and the bench's own cycle to offer the read; cfg_clk
// restarts a few core cycles after core_rst_n rises
task automatic expect_axil_resumes(longint release_cycle, string reset_name);
  longint first;
  longint limit;
  first = -1;
  foreach (axil_ar_history[i])
    if (first < 0 && axil_ar_history[i] >= release_cycle) first = axil_ar_history[i];
  limit = reset_name == "cfg_rst_n" ? 34 : 40;
  if (first < 0 || first > release_cycle + limit)
    fail($sformatf("first AXI4-Lite read after %s handshook %0d core cycles after the release",
                   reset_name, first - release_cycle));
endtask

bit background_on = 1'b0;
bit background_busy = 1'b0;

task automatic background_reads();
  logic [31:0] data;
  logic [1:0] resp;
  background_busy = 1'b1;
  while (background_on) begin
    wait (!axil_abort);
    axil_read(REG_ID, data, resp);
    if (resp === 2'b00 && data !== ID_VALUE)
      fail($sformatf("ID read 0x%08h during traffic", data));
    wait_cycles(rnd(6));
  end
  background_busy = 1'b0;
endtask

task automatic stop_background();
  background_on = 1'b0;
  wait (!background_busy);
endtask

// a register write whose reset (cfg_rst_n with cfg_only, else core_rst_n) falls between its
// handshake edge h and core edge h + 1 and is held for length core cycles. handshake is the
// core cycle that ends at edge h, as axil_aw_cycle counts it.
task automatic write_before_reset(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input bit cfg_only, input int length, output logic [1:0] resp,
                                  output longint handshake);
  string reset_name;
  longint fall;
  reset_name = cfg_only ? "cfg_rst_n" : "core_rst_n";
  handshake = -1;
  fall = -1;
  fork
    axil_write(addr, data, strb, resp);
    begin
      do @(negedge core_clk);
      while (!(cfg_clk_out === 1'b0 && s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1));
      handshake = cycle;
      @(negedge core_clk);
      fall = cycle;
      if (cfg_clk_out !== 1'b1 || !core_rst_n || !cfg_rst_n)
        fail($sformatf("bench: edge before the %s fall is no cfg edge of a running register file", reset_name));
      if (cfg_only) enter_cfg_reset();
      else enter_core_reset();
      repeat (length) @(negedge core_clk);
      if (cfg_only) leave_cfg_reset();
      else leave_core_reset();
    end
  join

  // the fall must sit exactly one core edge after the handshake
  if (fall != handshake + 1 || axil_aw_cycle != handshake)
    fail($sformatf("bench: %s fell in cycle %0d, write 0x%03h handshook in %0d (seen by the master in %0d)",
                   reset_name, fall, addr, handshake, axil_aw_cycle));
endtask

function automatic string edge_name(int offset);
  if (offset == 0) return "";
  return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
endfunction

// A CTRL start of stopped channel ch whose cfg_rst_n falls in core cycle handshake + offset and is
// held 8 core cycles. The master raises its valids in a high cfg_clk_out cycle, so the handshake
// comes three core cycles later, and an offset of 0 or less puts the fall ahead of it. response
// tells whether the master saw bvalid, played the descriptor whose first sample left the DAC port
// within 48 cycles of the handshake (-1 for none).
task automatic start_across_cfg_reset(input int ch, input int ptr, input int offset, output bit response,
                                      output int played);
  longint raised;
  longint handshake;
  longint fall;
  bit handshake_seen;
  logic [31:0] sample;
  string outcome;
  string when;
  string seen;

  handshake = -1;
  fall = -1;
  handshake_seen = 1'b0;
  response = 1'b0;
  played = -1;
  fork
    begin
      logic [1:0] resp;
      axil_write(REG_CTRL, 32'(1) << ch, 4'hF, resp);
    end

    // reset at the offset, the master aborted once the handshake is behind it
    begin
      wait (s_axil_awvalid && s_axil_wvalid);
      raised = cycle;
      if (cfg_clk_out !== 1'b1)
        fail("bench: CTRL write raised outside a high cfg_clk_out cycle");
      handshake = raised + 3;
      while (cycle < handshake + offset) @(negedge core_clk);
      fall = cycle;
      cfg_rst_n = 1'b0;
      fork
        begin
          #(6 * core_period);
          if (!cfg_rst_n && core_rst_n) axil_low_check = 1'b1;
        end
      join_none
      while (cycle <= handshake) @(negedge core_clk);
      enter_cfg_reset();
      while (cycle < fall + 8) @(negedge core_clk);
      leave_cfg_reset();
    end

    // handshake and response at the port
    begin
      wait (handshake >= 0);
      while (cycle < handshake) @(negedge core_clk);
      handshake_seen = cfg_clk_out === 1'b0 && s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1;
      repeat (16) begin
        @(negedge core_clk);
        if (s_axil_bvalid === 1'b1) response = 1'b1;
      end
    end

    // first sample, named by its descriptor so that the model follows what played
    begin
      wait (handshake >= 0);
      do @(negedge core_clk);
      while (dac_valid[ch] !== 1'b1 && cycle <= handshake + 48);
      if (dac_valid[ch] === 1'b1) begin
        sample = port_sample(dac_data[32 * ch +: 32]);
        if (sample == first_sample(ch, ptr)) played = ptr;
        else if (sample == first_sample(ch, 0)) played = 0;
        else played = 128;
        chan_ptr[ch] = played == 128 ? ptr : played;
        found_start(ch, sample);
      end
    end
  join

  if (fall != handshake + offset || axil_aw_cycle != handshake || !handshake_seen)
    fail($sformatf("bench: cfg_rst_n fell in cycle %0d for offset %0d, CTRL handshake due in %0d (seen %0d, master %0d)",
                   fall, offset, handshake, handshake_seen, axil_aw_cycle));
  if (played < 0) outcome = "no start";
  else if (played == 128) outcome = "started from an unknown descriptor";
  else outcome = $sformatf("started from descriptor %0d", played);
  when = $sformatf("handshaking at core edge h, cfg_rst_n falling between h%s and h%s", edge_name(offset - 1),
                   edge_name(offset));
  if (response) seen = "bvalid seen";
  else seen = "no bvalid";
  $display("bench: CTRL start of channel %0d %s: %s, %s", ch, when, seen, outcome);
  if (played < 0 && (offset >= 1 || response))
    fail($sformatf("channel %0d: CTRL start %s, %s, did not act", ch, when, seen));
  else if (played >= 0 && played != ptr)
    fail($sformatf("channel %0d: CTRL start %s, %s, expected descriptor %0d", ch, when, outcome, ptr));
endtask

// workload: sustained play on every channel
task automatic test_workload();
  int start_ptr;
  int word_end;
  int window;
  longint counts [MAX_CHANNELS];
  real lowest;
  real rate;
  for (int ch = 0; ch < channels; ch++) begin
    start_ptr = random_program(ch, 0, 20, 0, 8, 24, 25, 0, 0, 1'b0, word_end);
    set_start_ptr(ch, start_ptr);
    set_cond_sel(ch, rnd(32));
    load_range(ch, 1'b1, 0, 20);
    load_range(ch, 1'b0, 0, word_end);
  end
  wait_load_done();
  meas_rate = 24;
  start_and_wait(all_mask);
  wait_cycles(64);

  window = 3000;
  for (int ch = 0; ch < channels; ch++) counts[ch] = chan_valid_count[ch];
  $display("FIGURE workload_start_ns %0.1f", $realtime);
  wait_cycles(window);
  $display("FIGURE workload_end_ns %0.1f", $realtime);
  lowest = 1.0e9;
  for (int ch = 0; ch < channels; ch++) begin
    rate = real'(chan_valid_count[ch] - counts[ch]) / real'(window);
    if (rate < lowest) lowest = rate;
  end
  $display("FIGURE samples_per_cycle %0.4f", lowest);
  if (lowest < 1.0)
    fail($sformatf("samples per cycle %0.4f, below 1.0", lowest));

  check_status();
  stop_channels(all_mask);
  check_status();
endtask

// back-to-back segments: 16-sample chains on even channels, mixed lengths on odd ones
task automatic test_segments();
  int lens [12] = '{8, 1, 2, 3, 5, 7, 9, 16, 40, 4, 6, 8};
  int word;
  int start;
  int linear_mask;
  int bad_mask;
  int pure_mask;
  longint first;
  logic [15:0] previous [MAX_CHANNELS];
  longint offset;
  linear_mask = 0;
  bad_mask = 0;
  pure_mask = 0;
  for (int ch = 0; ch < channels; ch++) begin
    if (ch % 2 == 0) begin
      pure_mask |= 1 << ch;
      for (int i = 0; i < 16; i++)
        put_desc(ch, 32 + i, 8 * i, 8, i % 3, 32 + (i + 1) % 16, 32 + (i + 5) % 16);
      put_wave_tagged(ch, 0, 128);
      set_start_ptr(ch, 32);
      load_range(ch, 1'b1, 32, 16);
      load_range(ch, 1'b0, 0, 128);
    end else begin
      // channel 3 ends on code 3, channels 5 and 7 on bad descriptors, the others loop
      word = 16;
      for (int i = 0; i < 12; i++) begin
        start = i == 11 ? 1020 : word;
        if (ch == 3 || ch == 5 || ch == 7)
          put_desc(ch, 64 + i, start, lens[i], i == 0 ? 0 : rnd(3), 65 + i, 65 + i, random_gain(), random_gain());
        else
          put_desc(ch, 64 + i, start, lens[i], i == 0 ? 0 : rnd(3), 64 + (i + 1) % 12, 64 + (i + 3) % 12,
                   random_gain(), random_gain());
        put_wave_random(ch, start, lens[i]);
        if (i != 11) word += lens[i];
      end
      if (ch == 3) begin
        put_desc(ch, 76, 200, 8, 3, 64, 64, random_gain(), random_gain());
        put_wave_random(ch, 200, 8);
        linear_mask |= 1 << ch;
      end else if (ch == 5) begin
        put_desc(ch, 76, 200, 0, 0, 64, 64);
        linear_mask |= 1 << ch;
        bad_mask |= 1 << ch;
      end else if (ch == 7) begin
        put_desc(ch, 76, 200, 8, 7, 64, 64);
        linear_mask |= 1 << ch;
        bad_mask |= 1 << ch;
      end
      set_start_ptr(ch, 64);
      load_range(ch, 1'b1, 64, 13);
      load_range(ch, 1'b0, 0, 256);
      load_range(ch, 1'b0, 1020, 4);
    end
    set_cond_sel(ch, (ch * 5 + 1) % 32);
  end
  wait_load_done();
  meas_rate = 10;
  start_channels(all_mask);
  wait_started(all_mask, first);

  // 16-sample chains: a sample every cycle and a new segment exactly every 16 cycles
  for (int ch = 0; ch < channels; ch++) previous[ch] = dac_q(ch);
  for (int t = 0; t < 1200; t++) begin
    @(negedge core_clk);
    offset = cycle - first;
    for (int ch = 0; ch < channels; ch++) begin
      if (pure_mask[ch]) begin
        if (!dac_valid[ch])
          fail($sformatf("channel %0d: idle cycle %0d cycles into a chain of 16-sample segments", ch, offset));
        else if (offset % 16 == 0 && dac_q(ch) % 16 != 0)
          fail($sformatf("channel %0d: Q 0x%04h at a segment boundary is no first sample", ch, dac_q(ch)));
        else if (offset % 16 != 0 && dac_q(ch) != previous[ch] + 16'd1)
          fail($sformatf("channel %0d: Q 0x%04h after 0x%04h inside a segment", ch, dac_q(ch), previous[ch]));
        previous[ch] = dac_q(ch);
      end
    end
  end

  check_status();
  reg_expect(REG_RUNNING, all_mask & ~linear_mask, all_mask, "after the linear chains ended");
  reg_expect(REG_ERROR, bad_mask, all_mask, "after the bad descriptors");
  start_and_wait(linear_mask);
  reg_expect(REG_ERROR, 0, all_mask, "after the next start");
  reg_expect(REG_RUNNING, all_mask, all_mask, "after the next start");
  wait_cycles(600);
  check_status();
  stop_channels(all_mask);
  check_status();
endtask

// deadline: wait cut-over for a result in every cycle, code 1 and 2 boundaries,
// consecutive waits and results from before a start
task automatic test_deadline();
  longint fa, bw, bc, boundary, n, x, first, present, predicted, latency;
  longint bv1, n1, n2, n3, x1, x2, x3;
  logic [31:0] value;
  logic [15:0] succ, w_first, a_next, n_first, t_first;
  int d_list [5] = '{-3, -1, 0, 1, 2};
  int k1_list [8] = '{0, 2, -3, 5, 12, 0, 1, 3};
  int e2_list [8] = '{1, 1, 1, 3, 1, 16, 20, 5};
  int e3_list [8] = '{1, 1, 1, 2, 1, 1, 20, 3};
  int d;
  int code;
  bit h;
  bit b;
  bit taken;

  for (int ch = 0; ch < channels; ch++) begin
    put_desc(ch, 10, 0, 8, 0, 11, 11);
    put_desc(ch, 11, 8, 8, 4, 12, 13);
    put_desc(ch, 12, 16, 8, 0, 10, 10);
    put_desc(ch, 13, 24, 8, 0, 10, 10);

    put_desc(ch, 20, 64, 8, 0, 21, 21);
    put_desc(ch, 21, 72, 8, 1, 22, 23);
    put_desc(ch, 22, 80, 8, 0, 24, 24);
    put_desc(ch, 23, 88, 8, 0, 24, 24);
    put_desc(ch, 24, 96, 8, 4, 25, 25);
    put_desc(ch, 25, 104, 8, 0, 26, 26);
    put_desc(ch, 26, 112, 8, 2, 27, 28);
    put_desc(ch, 27, 120, 8, 0, 29, 29);
    put_desc(ch, 28, 128, 8, 0, 29, 29);
    put_desc(ch, 29, 136, 8, 4, 20, 20);

    put_desc(ch, 40, 160, 8, 0, 41, 41);
    put_desc(ch, 41, 168, 8, 4, 42, 42);
    put_desc(ch, 42, 176, 8, 4, 43, 43);
    put_desc(ch, 43, 184, 8, 4, 40, 40);

    put_desc(ch, 50, 200, 8, 4, 51, 52);
    put_desc(ch, 51, 208, 8, 3, 0, 0);
    put_desc(ch, 52, 216, 8, 3, 0, 0);

    put_wave_tagged(ch, 0, 224);
    set_cond_sel(ch, (ch * 7 + 3) % 32);
    set_start_ptr(ch, 10);
    load_range(ch, 1'b1, 10, 43);
    load_range(ch, 1'b0, 0, 224);
  end
  wait_load_done();
  meas_rate = 0;

  // a result in each cycle from before the wait segment to its second pass
  start_and_wait(all_mask);
  fa = chan_first[0];
  for (int k = -6; k <= 22; k++) begin
    bw = fa + 16;
    n = fa + 8 + k;
    value = rnd32();
    meas_at(n, value);
    x = bw + (k > 0 ? k : 0);
    for (int ch = 0; ch < channels; ch++) begin
      succ = value[shadow_cond_sel[ch]] ? 16'd48 : 16'd32;
      expect_q(x, ch, 1'b1, succ, $sformatf("wait cut-over for a result in cycle %0d", n));
      expect_q(x - 1, ch, 1'b0, succ, $sformatf("wait cut-over for a result in cycle %0d", n));
    end
    wait_sample(0, 16'd0, fa);
  end
  stop_channels(all_mask);

  // code 1 and 2 boundaries with the newest result just in time or just late
  for (int ch = 0; ch < channels; ch++) set_start_ptr(ch, 20);
  start_and_wait(all_mask);
  fa = chan_first[0];
  for (int i = 0; i < 10; i++) begin
    d = d_list[i / 2];
    code = i % 2 == 0 ? 1 : 2;
    n_first = code == 1 ? 16'd160 : 16'd240;
    t_first = code == 1 ? 16'd176 : 16'd256;
    w_first = code == 1 ? 16'd192 : 16'd272;
    a_next = code == 1 ? 16'd208 : 16'd128;
    bc = fa + 16;
    boundary = bc + 16;
    value = rnd32();
    meas_at(fa + 2, value);
    meas_at(bc + 8 + d, ~value);
    for (int ch = 0; ch < channels; ch++) begin
      h = value[shadow_cond_sel[ch]];
      b = d <= 0 ? !h : h;
      taken = code == 1 ? b : !b;
      succ = taken ? t_first : n_first;
      expect_q(boundary, ch, 1'b1, succ, $sformatf("code %0d boundary, newest result %0d cycles from the latest", code, d));
    end
    bw = boundary + 16;
    if (d <= 0) begin
      meas_at(bw - 5, rnd32());
      for (int ch = 0; ch < channels; ch++) begin
        expect_q(bw, ch, 1'b1, w_first, "wait after a boundary that used the result");
        expect_q(bw + 2, ch, 1'b1, w_first + 16'd2, "wait after a boundary that used the result");
        expect_q(bw + 3, ch, 1'b1, a_next, "wait cut-over on a new result");
      end
    end else begin
      for (int ch = 0; ch < channels; ch++)
        expect_q(bw, ch, 1'b1, a_next, "wait with a result newer than the boundary's");
    end
    wait_sample(0, a_next, fa);
  end
  stop_channels(all_mask);

  // consecutive waits, bounded by their predecessor's start plus 16
  for (int ch = 0; ch < channels; ch++) set_start_ptr(ch, 40);
  start_and_wait(all_mask);
  fa = chan_first[0];
  for (int i = 0; i < 8; i++) begin
    // A wait entered at or after its predecessor's start plus 16 sees the
    // result that entered it and cuts over in the same cycle.
    bv1 = fa + 16;
    n1 = bv1 + k1_list[i] - 8;
    x1 = max2(bv1, n1 + 8);
    meas_at(n1, rnd32());
    if (x1 >= bv1 + 16) begin
      x2 = x1;
    end else begin
      n2 = x1 - 8 + e2_list[i];
      x2 = max2(n2 + 8, bv1 + 16);
      meas_at(n2, rnd32());
    end
    if (x2 >= x1 + 16) begin
      x3 = x2;
    end else begin
      n3 = x2 - 8 + e3_list[i];
      x3 = max2(n3 + 8, x1 + 16);
      meas_at(n3, rnd32());
    end
    for (int ch = 0; ch < channels; ch++) begin
      if (x2 > x1) expect_q(x1, ch, 1'b1, 16'd352, "second wait of three");
      if (x3 > x2) expect_q(x2, ch, 1'b1, 16'd368, "third wait of three");
      expect_q(x3, ch, 1'b1, 16'd320, "cut-over of the third wait");
      expect_q(x3 - 1, ch, 1'b0, 16'd320, "cut-over of the third wait");
    end
    wait_sample(0, 16'd320, fa);
  end
  stop_channels(all_mask);

  // start freshness; the start segment is a wait and its successors stop
  for (int ch = 0; ch < channels; ch++) set_start_ptr(ch, 50);
  meas_at(cycle + 5, rnd32());
  wait_cycles(40);
  cfg_wait_high();
  present = cycle + 2;
  start_and_wait(all_mask);
  first = chan_first[0];
  latency = first - present;
  $display("bench: start latency %0d core cycles from AWVALID", latency);
  for (int ch = 0; ch < channels; ch++)
    if (chan_first_data[ch][31:16] != 16'd400)
      fail($sformatf("channel %0d: a result from while the channel was stopped cut the wait at once", ch));
  value = rnd32();
  meas_at(first + 5, value);
  for (int ch = 0; ch < channels; ch++) begin
    succ = value[shadow_cond_sel[ch]] ? 16'd432 : 16'd416;
    expect_q(first + 13, ch, 1'b1, succ, "wait started by CTRL");
    expect_q(first + 12, ch, 1'b0, succ, "wait started by CTRL");
  end
  wait_stopped(all_mask);
  reg_expect(REG_RUNNING, 0, all_mask, "after code 3");

  for (int fresh = 0; fresh < 2; fresh++) begin
    cfg_wait_high();
    present = cycle + 2;
    predicted = present + latency;
    value = rnd32();
    meas_at(predicted - 21 + fresh, value);
    start_and_wait(all_mask);
    first = chan_first[0];
    if (first != predicted) begin
      fail($sformatf("start latency %0d, earlier %0d", first - present, latency));
    end else if (fresh == 0) begin
      for (int ch = 0; ch < channels; ch++)
        if (chan_first_data[ch][31:16] != 16'd400)
          fail($sformatf("channel %0d: result 21 cycles before the first sample was still fresh", ch));
      value = rnd32();
      meas_at(first + 2, value);
      for (int ch = 0; ch < channels; ch++) begin
        succ = value[shadow_cond_sel[ch]] ? 16'd432 : 16'd416;
        expect_q(first + 10, ch, 1'b1, succ, "wait after a start");
      end
    end else begin
      for (int ch = 0; ch < channels; ch++) begin
        succ = value[shadow_cond_sel[ch]] ? 16'd432 : 16'd416;
        if (chan_first_data[ch][31:16] != succ)
          fail($sformatf("channel %0d: first sample Q 0x%04h, expected 0x%04h (result 20 cycles before is fresh)",
                         ch, chan_first_data[ch][31:16], succ));
      end
    end
    wait_stopped(all_mask);
  end
endtask

// each reset alone in mid-traffic
task automatic test_resets();
  int start_ptr;
  int word_end;
  int program_end;
  int count0;
  longint accepted0;
  logic [31:0] status;
  int saved_cond [MAX_CHANNELS];
  longint release_cycle;
  realtime reset_at;
  logic [1:0] resp;
  longint handshake;
  longint first;
  int channel;
  int pointer;
  int played;
  int others;
  bit response;
  longint fall;

  for (int ch = 0; ch < channels; ch++) begin
    start_ptr = random_program(ch, 0, 16, 0, 8, 24, 20, 0, 0, 1'b0, word_end);
    set_start_ptr(ch, start_ptr);
    set_cond_sel(ch, rnd(32));
    load_range(ch, 1'b1, 0, 16);
    load_range(ch, 1'b0, 0, word_end);
  end
  wait_load_done();
  meas_rate = 16;
  start_and_wait(all_mask);
  wait_cycles(100);

  // core_rst_n alone, with reads, a long packet and a pending start in flight
  put_wave_random(0, 600, 300);
  accepted0 = stream_accepted;
  load_range(0, 1'b0, 600, 300);
  wait (stream_accepted >= accepted0 + 40);
  reg_write(REG_CTRL, 32'h2);
  reg_expect(REG_PENDING, 32'h2, 32'h2, "start during a load");
  background_on = 1'b1;
  fork
    background_reads();
  join_none
  wait_cycles(3 + rnd(8));
  enter_core_reset();
  #(20 * core_period);
  leave_core_reset();
  expect_stream_resumes();
  release_cycle = cycle;
  reg_expect(REG_PENDING, 0, all_mask, "after core_rst_n");
  expect_axil_resumes(release_cycle, "core_rst_n");
  stop_background();
  reg_expect(REG_RUNNING, 0, all_mask, "after core_rst_n");
  reg_expect(REG_ERROR, 0, all_mask, "after core_rst_n");
  for (int ch = 0; ch < channels; ch++) begin
    reg_expect(reg_start_ptr(ch), shadow_start_ptr[ch], '1, "kept through core_rst_n");
    reg_expect(reg_cond_sel(ch), shadow_cond_sel[ch], '1, "kept through core_rst_n");
  end
  wait_load_done();
  reg_read(REG_LOAD_STATUS, status);
  count0 = load_count(status);

  // the rest of the interrupted packet was dropped; a complete one loads
  start_ptr = random_program(0, 100, 8, 600, 8, 16, 20, 0, 0, 1'b0, word_end);
  load_range(0, 1'b1, 100, 8);
  load_range(0, 1'b0, 600, word_end - 600);
  wait_load_done();
  reg_expect(REG_LOAD_STATUS, 32'(count0 + 2) << 16, 32'hFFFF_0000, "packets after core_rst_n");
  set_start_ptr(0, start_ptr);
  start_and_wait(all_mask);
  wait_cycles(300);

  // core_rst_n alone with an idle stream, then a complete packet at once
  reg_read(REG_LOAD_STATUS, status);
  count0 = load_count(status);
  enter_core_reset();
  #(12 * core_period);
  leave_core_reset();
  start_ptr = random_program(1, 100, 6, 600, 8, 16, 20, 0, 0, 1'b0, word_end);
  load_range(1, 1'b1, 100, 6);
  expect_stream_resumes();
  load_range(1, 1'b0, 600, word_end - 600);
  wait_load_done();
  reg_read(REG_LOAD_STATUS, status);
  if (load_count(status) != count0 + 2)
    fail($sformatf("packet count %0d after an idle core_rst_n and two packets, before %0d", load_count(status), count0));
  set_start_ptr(1, start_ptr);
  start_and_wait(all_mask);
  wait_cycles(200);

  // cfg_rst_n alone with reads, a write, a load and playing channels
  start_ptr = random_program(2, 100, 8, 600, 8, 16, 20, 0, 0, 1'b0, word_end);
  program_end = word_end;
  for (int ch = 0; ch < channels; ch++) saved_cond[ch] = shadow_cond_sel[ch];
  accepted0 = stream_accepted;
  load_range(2, 1'b0, 600, program_end - 600);
  meas_hold = 1'b1;
  wait_cycles(20);
  background_on = 1'b1;
  fork
    background_reads();
  join_none
  fork
    begin
      logic [1:0] resp;
      axil_write(reg_start_ptr(3), 32'h55, 4'hF, resp);
    end
  join_none
  wait_cycles(2 + rnd(6));
  enter_cfg_reset();
  #(10 * core_period);
  leave_cfg_reset();
  release_cycle = cycle;
  background_on = 1'b0;
  reg_expect(REG_ID, ID_VALUE, '1, "first read after cfg_rst_n");
  expect_axil_resumes(release_cycle, "cfg_rst_n");
  stop_background();
  for (int ch = 0; ch < channels; ch++) begin
    reg_expect(reg_start_ptr(ch), 0, '1, "after cfg_rst_n");
    reg_expect(reg_cond_sel(ch), ch, '1, "after cfg_rst_n");
    model.set_cond_sel(ch, ch);
  end
  reg_expect(REG_RUNNING, all_mask, all_mask, "channels keep playing through cfg_rst_n");
  // cfg_rst_n clears the packet count; only the load in flight can have ended since
  reg_read(REG_LOAD_STATUS, status);
  if (load_count(status) > 1)
    fail($sformatf("packet count %0d after cfg_rst_n", load_count(status)));
  wait_cycles(20);
  meas_hold = 1'b0;
  wait_load_done();
  load_range(2, 1'b1, 100, 8);
  wait_load_done();
  stop_channels(1 << 2);
  set_start_ptr(2, start_ptr);
  start_and_wait(1 << 2);
  wait_cycles(200);

  // load_rst_n alone in mid-packet; the host drops the rest
  put_wave_random(3, 900, 100);
  accepted0 = stream_accepted;
  load_range(3, 1'b0, 900, 100);
  wait (stream_accepted >= accepted0 + 30);
  #(load_period * rnd(100) / 100.0);
  enter_load_reset(1'b1);
  reset_at = $realtime;

  // write path status while the fifo and decoder are held
  wait_cycles(8);
  reg_expect(REG_LOAD_STATUS, 0, 32'h7, "during load_rst_n");
  if ($realtime < reset_at + 10 * load_period)
    #(reset_at + 10 * load_period - $realtime);
  leave_load_reset();
  start_ptr = random_program(3, 100, 8, 600, 8, 16, 20, 0, 0, 1'b0, word_end);
  load_range(3, 1'b1, 100, 8);
  expect_stream_resumes();
  load_range(3, 1'b0, 600, word_end - 600);
  wait_load_done();
  reg_read(REG_LOAD_STATUS, status);
  count0 = load_count(status);
  put_wave_random(channels - 1, 900, 120);
  load_range(channels - 1, 1'b0, 900, 120);
  wait_load_done();
  reg_expect(REG_LOAD_STATUS, 32'(count0 + 1) << 16, 32'hFFFF_0000, "packet after load_rst_n");
  stop_channels(1 << 3);
  set_start_ptr(3, start_ptr);
  start_and_wait(1 << 3);
  wait_cycles(300);
  check_status();
  stop_channels(all_mask);
  check_status();

  // a W1C clear whose handshake comes one core edge before core_rst_n
  send_raw(packet_header(0, 1'b0, 256, 4), 0, 0);
  wait_load_done();
  reg_expect(REG_LOAD_STATUS, 32'h0000_0100, 32'h0000_0100, "after a header with tlast");
  write_before_reset(REG_LOAD_STATUS, 32'h0000_0100, 4'b0010, 1'b0, 13, resp, handshake);
  if (resp !== 2'b00)
    fail($sformatf("W1C of LOAD_STATUS across core_rst_n: response %0d, expected OKAY", resp));
  reg_expect(REG_LOAD_STATUS, 32'h0000_0000, 32'h0000_0100, "after a W1C clear just before core_rst_n");
  wait_load_done();

  // CTRL start and stop whose handshakes come one core edge before cfg_rst_n. The start plays
  // descriptor 0, the reset value of CH_START_PTR, so that only the start itself is judged here.
  channel = 1;
  meas_hold = 1'b1;
  wait_cycles(20);
  set_start_ptr(channel, 0);
  arm_channels(1 << channel, 3000);
  write_before_reset(REG_CTRL, 32'(1) << channel, 4'hF, 1'b1, 8, resp, handshake);
  chan_deadline[channel] = handshake + 48;
  wait_started(1 << channel, first);
  reg_expect(REG_RUNNING, 1 << channel, all_mask, "after a start just before cfg_rst_n");
  wait_cycles(100);

  chan_state[channel] = CH_STOPPING;
  chan_deadline[channel] = cycle + 1000;
  write_before_reset(REG_CTRL, 32'(1) << (16 + channel), 4'hF, 1'b1, 8, resp, handshake);
  chan_deadline[channel] = handshake + 33;
  do @(negedge core_clk); while (chan_state[channel] == CH_STOPPING);
  repeat (100) begin
    @(negedge core_clk);
    if (dac_valid[channel] !== 1'b0)
      fail($sformatf("channel %0d: dac_valid high again after a stop just before cfg_rst_n", channel));
  end
  reg_expect(REG_RUNNING, 0, all_mask, "after a stop just before cfg_rst_n");

  // one-segment programs for starts across resets, each ending in code 3
  pointer = 112;
  put_desc(channel, 0, 944, 24, 3, 0, 0);
  put_desc(channel, pointer, 976, 24, 3, 0, 0);
  put_desc(channel, pointer + 2, 1000, 8, 0, pointer + 2, pointer + 2);
  put_wave_tagged(channel, 944, 64);
  load_range(channel, 1'b1, 0, 1);
  load_range(channel, 1'b1, pointer, 3);
  load_range(channel, 1'b0, 944, 64);
  wait_load_done();
  if (first_sample(channel, pointer) == first_sample(channel, 0))
    fail("bench: descriptors 0 and 112 begin with the same sample");

  // the start descriptor written before a start survives the cfg_rst_n that follows it
  set_start_ptr(channel, pointer);
  start_across_cfg_reset(channel, pointer, 1, response, played);
  wait_stopped(1 << channel);
  reg_expect(reg_start_ptr(channel), 0, '1, "cleared by the cfg_rst_n after the start");

  // cfg_rst_n from three core cycles before the handshake to eight after it, with two
  // channels playing
  others = 32'h9;
  start_and_wait(others);
  for (int offset = -3; offset <= 8; offset++) begin
    set_start_ptr(channel, pointer);
    start_across_cfg_reset(channel, pointer, offset, response, played);
    wait_stopped(1 << channel);
    reg_expect(REG_RUNNING, others, all_mask, $sformatf("after a start with cfg_rst_n at offset %0d", offset));
    reg_expect(REG_PENDING, 0, all_mask, $sformatf("after a start with cfg_rst_n at offset %0d", offset));
  end
  stop_channels(others);

  // A core reset after a start that has ended replays nothing. Two rounds ending in code 3
  // leave an odd and an even count of CTRL writes, the third ends with a stop write.
  for (int round = 0; round < 3; round++) begin
    set_start_ptr(channel, round == 2 ? pointer + 2 : pointer);
    start_and_wait(1 << channel);
    if (round == 2) begin
      wait_cycles(40);
      stop_channels(1 << channel);
    end
    wait_stopped(1 << channel);
    reg_expect(REG_RUNNING, 0, all_mask, "before core_rst_n");
    reg_expect(REG_PENDING, 0, all_mask, "before core_rst_n");
    enter_core_reset();
    fall = cycle;
    repeat (13) @(negedge core_clk);
    leave_core_reset();
    if (cycle != fall + 13)
      fail($sformatf("bench: core_rst_n held %0d core cycles, not 13", cycle - fall));
    fork
      begin
        longint replayed;
        replayed = -1;
        repeat (200) begin
          @(negedge core_clk);
          if (dac_valid[channel] !== 1'b0 && replayed < 0) replayed = cycle;
        end
        if (replayed >= 0)
          fail($sformatf("channel %0d: playing %0d core cycles after core_rst_n rose, with no start since",
                         channel, replayed - fall - 13));
      end
      begin
        reg_expect(REG_PENDING, 0, all_mask, "after core_rst_n with no start pending");
        reg_expect(REG_RUNNING, 0, all_mask, "after core_rst_n with no start pending");
      end
    join
    reg_expect(REG_PENDING, 0, all_mask, "200 cycles after core_rst_n");
  end

  meas_hold = 1'b0;
  check_status();
endtask

// each reset at its minimum length, alone and together, at swept phases
task automatic test_reset_min();
  int iterations;
  int kind;
  int target;
  int length;
  int count0;
  int word_end;
  int check_word [MAX_CHANNELS];
  int program_ptr [MAX_CHANNELS];
  int saved_cond [MAX_CHANNELS];
  int saved_ptr [MAX_CHANNELS];
  int segments;
  longint accepted0;
  longint release_cycle;
  logic [31:0] status;
  string kind_name [4] = '{"core_rst_n", "load_rst_n", "cfg_rst_n", "all resets"};

  iterations = 20;
  void'($value$plusargs("iterations=%d", iterations));
  for (int ch = 0; ch < channels; ch++) begin
    program_ptr[ch] = random_program(ch, 0, 12, 0, 8, 16, 20, 0, 0, 1'b0, word_end);
    set_start_ptr(ch, program_ptr[ch]);
    set_cond_sel(ch, rnd(32));
    load_range(ch, 1'b1, 0, 12);
    load_range(ch, 1'b0, 0, word_end);
    check_word[ch] = 512;
  end
  wait_load_done();
  meas_rate = 12;
  start_and_wait(all_mask);

  for (int it = 0; it < iterations; it++) begin
    kind = (it + rnd(2) * 2) % 4;
    target = rnd(channels);
    length = 8 + rnd(40);
    put_wave_random(target, 900, length);
    accepted0 = stream_accepted;
    load_range(target, 1'b0, 900, length);
    if (kind >= 2) begin
      meas_hold = 1'b1;
      for (int ch = 0; ch < channels; ch++) begin
        saved_cond[ch] = shadow_cond_sel[ch];
        saved_ptr[ch] = shadow_start_ptr[ch];
      end
    end
    background_on = 1'b1;
    fork
      background_reads();
    join_none
    accepted0 = accepted0 + rnd(length);
    wait (stream_accepted >= accepted0);
    @(posedge load_clk);
    #(load_period * ((it * 7) % 20) / 20.0 + core_period * rnd(4) / 4.0);

    case (kind)
      0: begin
        enter_core_reset();
        #(12 * core_period);
        leave_core_reset();
      end
      1: begin
        enter_load_reset(1'b1);
        #(8 * load_period);
        leave_load_reset();
      end
      2: begin
        enter_cfg_reset();
        #(8 * core_period);
        leave_cfg_reset();
      end
      default: begin
        enter_core_reset();
        enter_load_reset(1'b1);
        enter_cfg_reset();
        #(8 * load_period);
        leave_load_reset();
        #(12 * core_period - 8 * load_period);
        leave_core_reset();
        #(8 * core_period);
        leave_cfg_reset();
      end
    endcase
    release_cycle = cycle;
    background_on = 1'b0;
    reg_expect(REG_ID, ID_VALUE, '1, $sformatf("first read after %s", kind_name[kind]));
    if (kind != 1) expect_axil_resumes(release_cycle, kind_name[kind]);
    stop_background();

    if (kind >= 2) begin
      for (int ch = 0; ch < channels; ch++) begin
        reg_expect(reg_cond_sel(ch), ch, '1, "after cfg_rst_n");
        model.set_cond_sel(ch, ch);
        set_cond_sel(ch, saved_cond[ch]);
        set_start_ptr(ch, saved_ptr[ch]);
      end
      wait_cycles(16);
      meas_hold = 1'b0;
    end

    // a check packet must load after every reset
    wait_load_done();
    reg_read(REG_LOAD_STATUS, status);
    count0 = load_count(status);
    if (check_word[target] < 896) begin
      put_wave_random(target, check_word[target], 8);
      load_range(target, 1'b0, check_word[target], 8);
      check_word[target] += 8;
    end else begin
      load_range(target, 1'b0, 512, 8);
    end
    expect_stream_resumes();
    wait_load_done();
    reg_expect(REG_LOAD_STATUS, (32'(count0 + 1) << 16) | 32'h1, 32'hFFFF_0001, $sformatf("check packet after %s", kind_name[kind]));

    if (kind == 0 || kind == 3) begin
      reg_expect(REG_RUNNING, 0, all_mask, $sformatf("after %s", kind_name[kind]));
      start_and_wait(all_mask);
    end else begin
      reg_expect(REG_RUNNING, all_mask, all_mask, $sformatf("after %s", kind_name[kind]));
    end
    wait_cycles(rnd(60));
  end

  // play every check region
  stop_channels(all_mask);
  for (int ch = 0; ch < channels; ch++) begin
    segments = (check_word[ch] - 512) / 8;
    for (int j = 0; j < segments; j++)
      put_desc(ch, 64 + j, 512 + 8 * j, 8, j == segments - 1 ? 3 : 0, 65 + j, 65 + j, random_gain(), random_gain());
    if (segments > 0) begin
      load_range(ch, 1'b1, 64, segments);
      set_start_ptr(ch, 64);
    end
  end
  wait_load_done();
  for (int ch = 0; ch < channels; ch++)
    if (check_word[ch] > 512) start_channels(1 << ch);
  wait_stopped(all_mask);
endtask

// table loads: malformed packets of every kind, each followed by a good one
task automatic send_raw(logic [63:0] header, int words, int last_at);
  stream_push(header, last_at == 0);
  for (int i = 1; i <= words; i++)
    stream_push({rnd32(), rnd32()}, i == last_at);
endtask

task automatic test_loads();
  logic [31:0] status;
  int count0;
  int good_word;
  int kinds;
  logic [63:0] header;
  logic [63:0] word;
  longint first;
  longint accepted0;
  string what;

  // reference contents that the malformed packets aim at
  put_wave_random(0, 256, 32);
  for (int j = 0; j < 4; j++)
    put_desc(0, 100 + j, 256 + 8 * j, 8, j == 3 ? 3 : 0, 101 + j, 101 + j, random_gain(), random_gain());
  load_range(0, 1'b1, 100, 4);
  load_range(0, 1'b0, 256, 32);
  wait_load_done();
  reg_read(REG_LOAD_STATUS, status);
  count0 = load_count(status);
  if (status[8] !== 1'b0 || status[2:0] !== 3'b111)
    fail($sformatf("LOAD_STATUS 0x%08h after good packets", status));

  good_word = 300;
  kinds = 17;
  for (int kind = 0; kind < kinds; kind++) begin
    case (kind)
      0: begin what = "channel = CHANNELS"; send_raw(packet_header(channels, 0, 256, 4), 4, 4); end
      1: begin what = "channel 15"; send_raw(packet_header(15, 0, 256, 4), 4, 4); end
      2: begin what = "count 0"; send_raw(packet_header(0, 0, 256, 0), 2, 2); end
      3: begin what = "count 1025"; send_raw(packet_header(0, 0, 0, 1025), 3, 3); end
      4: begin what = "count 2047"; send_raw(packet_header(0, 0, 0, 2047), 3, 3); end
      5: begin what = "waveform beyond 1024"; send_raw(packet_header(0, 0, 1020, 8), 8, 8); end
      6: begin what = "descriptors beyond 128"; send_raw(packet_header(0, 1, 125, 4), 4, 4); end
      7, 8, 9, 10, 11, 12: begin
        int bits [6] = '{4, 15, 26, 31, 43, 63};
        header = packet_header(0, 0, 256, 4);
        header[bits[kind - 7]] = 1'b1;
        what = $sformatf("reserved bit %0d", bits[kind - 7]);
        send_raw(header, 4, 4);
      end
      13: begin what = "tlast on the header"; send_raw(packet_header(0, 0, 256, 4), 0, 0); end
      14: begin
        what = "tlast after 3 of 8 words";
        stream_push(packet_header(0, 0, 256, 8), 1'b0);
        for (int i = 0; i < 3; i++) begin
          word = {rnd32(), rnd32()};
          stream_push(word, i == 2);
          shadow_wave[0][256 + i] = word;
          model.table_write(0, 1'b0, 256 + i, word, cycle);
        end
      end
      15: begin
        what = "no tlast on word 2 of 2";
        stream_push(packet_header(0, 0, 264, 2), 1'b0);
        for (int i = 0; i < 5; i++) begin
          word = {rnd32(), rnd32()};
          stream_push(word, i == 4);
          if (i < 2) begin
            shadow_wave[0][264 + i] = word;
            model.table_write(0, 1'b0, 264 + i, word, cycle);
          end
        end
      end
      default: begin
        what = "descriptor tlast early";
        stream_push(packet_header(0, 1, 100, 4), 1'b0);
        for (int i = 0; i < 2; i++) stream_push({rnd32(), rnd32()}, 1'b0);
        stream_push({rnd32(), rnd32()}, 1'b1);
      end
    endcase
    wait_load_done();
    reg_read(REG_LOAD_STATUS, status);
    if (status[8] !== 1'b1 || load_count(status) != count0)
      fail($sformatf("LOAD_STATUS 0x%08h after a malformed packet (%s), count was %0d", status, what, count0));

    // the flag clears only with byte lane 1 enabled
    reg_write(REG_LOAD_STATUS, 32'h0000_0100, 4'b1101);
    reg_expect(REG_LOAD_STATUS, 32'h0000_0100, 32'h0000_0100, "W1C without byte lane 1");
    reg_write(REG_LOAD_STATUS, 32'h0000_0100, 4'b0010);
    reg_expect(REG_LOAD_STATUS, 32'h0000_0000, 32'h0000_0100, "W1C");

    put_wave_random(1, good_word, 4);
    load_range(1, 1'b0, good_word, 4);
    good_word += 4;
    count0++;
    wait_load_done();
    reg_expect(REG_LOAD_STATUS, (32'(count0) << 16) | 32'h7, 32'hFFFF_0107, $sformatf("good packet after %s", what));
  end

  // descriptors rewritten after the early descriptor tlast, then the memory edges
  for (int j = 0; j < 4; j++)
    put_desc(0, 100 + j, 256 + 8 * j, 8, j == 3 ? 3 : 0, 101 + j, 101 + j, random_gain(), random_gain());
  load_range(0, 1'b1, 100, 4);
  put_wave_random(1, 1016, 8);
  load_range(1, 1'b0, 1016, 8);
  for (int j = 0; j < 7; j++)
    put_desc(1, 121 + j, 300 + 9 * j, 9, 0, 122 + j, 122 + j, random_gain(), random_gain());
  put_desc(1, 120, 1016, 8, 0, 121, 121, random_gain(), random_gain());
  put_desc(1, 127, 360, 8, 3, 0, 0, random_gain(), random_gain());
  load_range(1, 1'b1, 120, 8);
  wait_load_done();
  reg_expect(REG_LOAD_STATUS, (32'(count0 + 3) << 16) | 32'h7, 32'hFFFF_0107, "packets at the memory edges");
  set_start_ptr(0, 100);
  set_start_ptr(1, 120);
  start_and_wait(32'h3);
  wait_stopped(32'h3);

  // a full 1024-word packet followed at once by a start that needs it
  put_wave_random(2, 0, 32);
  for (int j = 0; j < 4; j++)
    put_desc(2, j, 8 * j, 8, j == 3 ? 3 : 0, j + 1, j + 1, random_gain(), random_gain());
  load_range(2, 1'b1, 0, 4);
  load_range(2, 1'b0, 0, 32);
  wait_load_done();
  set_start_ptr(2, 0);
  start_and_wait(32'h4);
  wait_stopped(32'h4);
  put_wave_random(2, 0, 1024);
  accepted0 = stream_accepted;
  load_range(2, 1'b0, 0, 1024);
  wait (stream_accepted >= accepted0 + 100);
  start_channels(32'h4);
  reg_expect(REG_PENDING, 32'h4, 32'h4, "start behind a load");
  reg_expect(REG_LOAD_STATUS, 0, 32'h1, "during a load");
  wait_started(32'h4, first);
  reg_expect(REG_PENDING, 0, all_mask, "after the held start");
  wait_stopped(32'h4);

  // the start written as soon as the last word is accepted
  put_wave_random(2, 0, 200);
  load_range(2, 1'b0, 0, 200);
  stream_drain();
  start_and_wait(32'h4);
  wait_stopped(32'h4);

  test_mode_load();
endtask

// ports driven and sampled at falling scan_clk edges
task automatic scan_stream(logic [64:0] words [$]);
  int index;
  int waited;
  bit handshake;
  index = 0;
  waited = 0;
  while (index < words.size()) begin
    s_axis_tvalid = 1'b1;
    {s_axis_tlast, s_axis_tdata} = words[index];
    handshake = s_axis_tready === 1'b1;
    @(negedge scan_clk);
    if (handshake) begin
      index++;
      stream_accepted++;
    end else if (++waited > 32) begin
      fail($sformatf("test mode: AXI4-Stream word %0d not accepted in 32 scan_clk cycles", index));
      break;
    end
  end
  s_axis_tvalid = 1'b0;
  s_axis_tlast = 1'b0;
endtask

typedef enum int {
  SCAN_ARREADY,
  SCAN_RVALID,
  SCAN_AWREADY,
  SCAN_BVALID
} scan_signal_t;

function automatic logic scan_level(scan_signal_t which);
  case (which)
    SCAN_ARREADY: return s_axil_arready;
    SCAN_RVALID: return s_axil_rvalid;
    SCAN_AWREADY: return s_axil_awready && s_axil_wready;
    default: return s_axil_bvalid;
  endcase
endfunction

task automatic scan_wait(scan_signal_t which, string what);
  int waited;
  waited = 0;
  while (scan_level(which) !== 1'b1 && waited < 16) begin
    @(negedge scan_clk);
    waited++;
  end
  if (scan_level(which) !== 1'b1)
    fail($sformatf("test mode: %s not high within 16 scan_clk cycles", what));
endtask

task automatic scan_axil_read(input logic [11:0] addr, output logic [31:0] data);
  s_axil_araddr = addr;
  s_axil_arvalid = 1'b1;
  @(negedge scan_clk);
  scan_wait(SCAN_ARREADY, "s_axil_arready");
  @(negedge scan_clk);
  s_axil_arvalid = 1'b0;
  s_axil_rready = 1'b1;
  scan_wait(SCAN_RVALID, "s_axil_rvalid");
  data = s_axil_rdata;
  if (s_axil_rresp !== 2'b00)
    fail($sformatf("test mode: read 0x%03h: response %0d, expected OKAY", addr, s_axil_rresp));
  @(negedge scan_clk);
  s_axil_rready = 1'b0;
endtask

task automatic scan_axil_write(input logic [11:0] addr, input logic [31:0] data);
  s_axil_awaddr = addr;
  s_axil_wdata = data;
  s_axil_wstrb = 4'hF;
  s_axil_awvalid = 1'b1;
  s_axil_wvalid = 1'b1;
  @(negedge scan_clk);
  scan_wait(SCAN_AWREADY, "s_axil_awready and s_axil_wready");
  @(negedge scan_clk);
  s_axil_awvalid = 1'b0;
  s_axil_wvalid = 1'b0;
  s_axil_bready = 1'b1;
  scan_wait(SCAN_BVALID, "s_axil_bvalid");
  if (s_axil_bresp !== 2'b00)
    fail($sformatf("test mode: write 0x%03h: response %0d, expected OKAY", addr, s_axil_bresp));
  @(negedge scan_clk);
  s_axil_bready = 1'b0;
endtask

// a W1C clear of the malformed flag, read back by a read that handshakes one scan_clk cycle later
task automatic scan_clear_then_read();
  int step;
  int write_at;
  int read_at;
  bit write_done;
  bit read_done;
  logic [1:0] write_resp;
  logic [1:0] read_resp;
  logic [31:0] data;

  step = 0;
  write_at = -1;
  read_at = -1;
  write_done = 1'b0;
  read_done = 1'b0;
  s_axil_awaddr = REG_LOAD_STATUS;
  s_axil_wdata = 32'h0000_0100;
  s_axil_wstrb = 4'b0010;
  s_axil_awvalid = 1'b1;
  s_axil_wvalid = 1'b1;
  s_axil_bready = 1'b1;
  s_axil_rready = 1'b1;
  while (step < 16 && !(write_done && read_done)) begin
    @(negedge scan_clk);
    step++;
    if (write_at == step) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
    end
    if (read_at == step) s_axil_arvalid = 1'b0;

    // the read is asked for as the write is accepted, so it handshakes one edge later
    if (write_at < 0 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
      write_at = step + 1;
      s_axil_araddr = REG_LOAD_STATUS;
      s_axil_arvalid = 1'b1;
    end else if (read_at < 0 && s_axil_arvalid && s_axil_arready === 1'b1) begin
      read_at = step + 1;
    end
    if (!write_done && s_axil_bvalid === 1'b1) begin
      write_done = 1'b1;
      write_resp = s_axil_bresp;
    end
    if (!read_done && s_axil_rvalid === 1'b1) begin
      read_done = 1'b1;
      read_resp = s_axil_rresp;
      data = s_axil_rdata;
    end
  end
  @(negedge scan_clk);
  s_axil_awvalid = 1'b0;
  s_axil_wvalid = 1'b0;
  s_axil_arvalid = 1'b0;
  s_axil_bready = 1'b0;
  s_axil_rready = 1'b0;

  if (!write_done || !read_done || write_at < 0 || read_at != write_at + 1)
    fail($sformatf("test mode: W1C of LOAD_STATUS handshook in scan_clk cycle %0d and the read in %0d, responses %0d%0d",
                   write_at, read_at, write_done, read_done));
  else if (write_resp !== 2'b00 || read_resp !== 2'b00)
    fail($sformatf("test mode: W1C of LOAD_STATUS and the read after it: responses %0d and %0d, expected OKAY",
                   write_resp, read_resp));
  else if (data[8] !== 1'b0)
    fail($sformatf("test mode: read of LOAD_STATUS one cfg edge after the W1C handshake: 0x%08h, bit 8 still set", data));
endtask

// Test mode with scan_en at 0, every clock root on scan_clk. load_clk is held high throughout,
// because a root that still passed it would then stand high and stop the load side.
task automatic test_mode_load();
  logic [64:0] words [$];
  logic [63:0] desc;
  logic [63:0] word;
  logic [31:0] data;
  logic [31:0] expected;
  int ch;
  int samples;
  int waited;

  ch = channels - 1;
  meas_hold = 1'b1;
  wait_cycles(LAG + 8);

  // functional clocks stopped low before test_mode rises, then load_clk raised
  scan_phase = 1'b1;
  core_clock_on = 1'b0;
  load_clock_on = 1'b0;
  #(2 * load_period);
  test_mode = 1'b1;
  #(1.0);
  load_clock_held = 1'b1;
  load_clk = 1'b1;
  scan_clock_on = 1'b1;
  @(negedge scan_clk);

  // every domain reset on scan_clk edges
  core_rst_n = 1'b0;
  cfg_rst_n = 1'b0;
  load_rst_n = 1'b0;
  for (int i = 1; i <= 12; i++) begin
    @(negedge scan_clk);
    if (i > 6 && s_axis_tready !== 1'b0)
      fail("test mode: s_axis_tready high while load_rst_n holds the port in reset");
    if (i > 6 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("test mode: AXI4-Lite ready or valid high while cfg_rst_n holds the register file");
  end
  load_rst_n = 1'b1;
  core_rst_n = 1'b1;
  waited = 0;
  while (s_axis_tready !== 1'b1 && waited < 16) begin
    @(negedge scan_clk);
    waited++;
  end
  if (s_axis_tready !== 1'b1)
    fail("test mode: s_axis_tready low 16 scan_clk cycles after load_rst_n and core_rst_n rose");
  repeat (12 - waited) @(negedge scan_clk);
  cfg_rst_n = 1'b1;
  repeat (16) @(negedge scan_clk);
  scan_axil_read(REG_ID, data);
  if (data !== ID_VALUE)
    fail($sformatf("test mode: ID reads 0x%08h", data));

  // one waveform packet and one descriptor packet, loaded on scan_clk
  put_wave_random(ch, 500, 8);
  put_desc(ch, 0, 500, 8, 3, 0, 0, random_gain(), random_gain());
  desc = shadow_desc[ch][0];
  words.push_back({1'b0, packet_header(ch, 1'b0, 500, 8)});
  for (int i = 0; i < 8; i++) begin
    word = shadow_wave[ch][500 + i];
    words.push_back({i == 7, word});
    model.table_write(ch, 1'b0, 500 + i, word, cycle);
  end
  words.push_back({1'b0, packet_header(ch, 1'b1, 0, 1)});
  words.push_back({1'b1, desc});
  model.table_write(ch, 1'b1, 0, desc, cycle);
  scan_stream(words);
  waited = 0;
  do begin
    scan_axil_read(REG_LOAD_STATUS, data);
    waited++;
  end while (data[0] !== 1'b1 && waited < 8);
  if ((data & 32'hFFFF_0107) !== 32'h0002_0007)
    fail($sformatf("test mode: LOAD_STATUS 0x%08h after two packets, expected 0x00020007", data));

  // a header with tlast, then the flag cleared and read back at once
  words.delete();
  words.push_back({1'b1, packet_header(ch, 1'b0, 500, 8)});
  scan_stream(words);
  waited = 0;
  do begin
    scan_axil_read(REG_LOAD_STATUS, data);
    waited++;
  end while ((data & 32'h0000_0107) !== 32'h0000_0107 && waited < 8);
  if ((data & 32'hFFFF_0107) !== 32'h0002_0107)
    fail($sformatf("test mode: LOAD_STATUS 0x%08h after a header with tlast, expected 0x00020107", data));
  scan_clear_then_read();
  scan_axil_read(REG_LOAD_STATUS, data);
  if ((data & 32'hFFFF_0107) !== 32'h0002_0007)
    fail($sformatf("test mode: LOAD_STATUS 0x%08h after the W1C clear, expected 0x00020007", data));

  // the stop segment plays from CH_START_PTR, which cfg_rst_n cleared
  scan_axil_write(REG_CTRL, 32'(1) << ch);
  samples = 0;
  waited = 0;
  while (samples < 16 && waited < 100) begin
    @(negedge scan_clk);
    waited++;
    word = shadow_wave[ch][500 + samples / 2];
    expected = awg_model::port_word(apply_gain(samples % 2 ? word[63:32] : word[31:0], desc[32:21], desc[44:33]));
    if (dac_valid[ch] === 1'b1) begin
      if (dac_data[32 * ch +: 32] !== expected)
        fail($sformatf("test mode: channel %0d sample %0d is 0x%08h, expected 0x%08h",
                       ch, samples, dac_data[32 * ch +: 32], expected));
      samples++;
    end else if (samples > 0) begin
      fail($sformatf("test mode: channel %0d paused after %0d of 16 samples", ch, samples));
      break;
    end else if (dac_data[32 * ch +: 32] !== DAC_MID_SCALE) begin
      fail($sformatf("test mode: channel %0d dac_data 0x%08h while dac_valid is low, not mid-scale",
                     ch, dac_data[32 * ch +: 32]));
    end
  end
  repeat (8) begin
    @(negedge scan_clk);
    if (dac_valid[ch] !== 1'b0)
      fail($sformatf("test mode: channel %0d played more than 16 samples", ch));
  end
  if (samples < 16)
    fail($sformatf("test mode: channel %0d played %0d of 16 samples", ch, samples));
  scan_axil_read(REG_RUNNING, data);
  if (data !== 32'h0)
    fail($sformatf("test mode: RUNNING reads 0x%08h after the stop segment", data));

  // back to func mode with every domain in reset, which holds the divider low across the change
  core_rst_n = 1'b0;
  cfg_rst_n = 1'b0;
  load_rst_n = 1'b0;
  repeat (12) @(negedge scan_clk);
  scan_clock_on = 1'b0;
  #(scan_period);
  load_clock_held = 1'b0;
  load_clk = 1'b0;
  #(1.0);
  test_mode = 1'b0;
  #(1.0);
  scan_phase = 1'b0;
  enter_load_reset(1'b0);
  enter_core_reset();
  enter_cfg_reset();
  core_clock_on = 1'b1;
  load_clock_on = 1'b1;
  #(24 * core_period);
  leave_load_reset();
  #(3.3 * core_period);
  leave_core_reset();
  #(12 * core_period);
  leave_cfg_reset();
  reg_expect(REG_ID, ID_VALUE, '1, "after test mode");
  reg_expect(REG_LOAD_STATUS, 32'h7, '1, "after test mode");
endtask

// registers, and starts and stops through CTRL
task automatic same_cycle_access(logic [11:0] addr, logic [31:0] old_value, logic [31:0] new_value);
  logic [31:0] data;
  logic [1:0] write_resp;
  logic [1:0] read_resp;
  bit aligned;
  aligned = 1'b0;
  for (int lag = 0; lag < 3 && !aligned; lag++) begin
    cfg_wait_high();
    fork
      axil_write(addr, new_value, 4'hF, write_resp);
      begin
        repeat (lag) cfg_wait_high();
        axil_read(addr, data, read_resp);
      end
    join
    if (axil_aw_cycle == axil_ar_cycle) begin
      aligned = 1'b1;
      if (data !== old_value)
        fail($sformatf("read of 0x%03h in the write's cycle returned 0x%08h, expected the old 0x%08h",
                       addr, data, old_value));
    end
    reg_expect(addr, new_value, '1, "after the same-cycle write");
    reg_write(addr, old_value);
  end
  if (!aligned)
    fail($sformatf("read and write of 0x%03h never handshook in one cycle", addr));
endtask

// a W1C clear of the malformed flag, read back by a read that handshakes one cfg edge later
task automatic clear_then_read();
  logic [31:0] data;
  logic [1:0] write_resp;
  logic [1:0] read_resp;
  fork
    axil_write(REG_LOAD_STATUS, 32'h0000_0100, 4'b0010, write_resp);
    begin
      cfg_wait_high();
      axil_read(REG_LOAD_STATUS, data, read_resp);
    end
  join
  if (axil_ar_cycle != axil_aw_cycle + 2)
    fail($sformatf("bench: LOAD_STATUS read handshook %0d core cycles after the W1C write, not 2",
                   axil_ar_cycle - axil_aw_cycle));
  else if (write_resp !== 2'b00 || read_resp !== 2'b00)
    fail($sformatf("W1C of LOAD_STATUS and the read after it: responses %0d and %0d, expected OKAY",
                   write_resp, read_resp));
  else if (data[8] !== 1'b0)
    fail($sformatf("read of LOAD_STATUS one cfg edge after the W1C handshake: 0x%08h, bit 8 still set", data));
endtask

task automatic test_axil();
  logic [31:0] data;
  logic [1:0] resp;
  logic [31:0] sample;
  logic [11:0] gi, gq;
  logic [11:0] unmapped [$];
  int mask;
  int bad_mask;
  longint first;

  // the master holds off its responses here, so the slave must keep them
  axil_ready_hold = 5;

  // gain arithmetic of the model against the specification
  for (int i = 0; i < 3000; i++) begin
    sample = {random_value(), random_value()};
    gi = random_gain();
    gq = random_gain();
    if (awg_model::gain(sample, gi, gq) !== apply_gain(sample, gi, gq))
      fail($sformatf("model gain of 0x%08h by 0x%03h 0x%03h: 0x%08h, expected 0x%08h",
                     sample, gi, gq, awg_model::gain(sample, gi, gq), apply_gain(sample, gi, gq)));
  end

  // reset values
  reg_expect(REG_ID, ID_VALUE);
  reg_expect(REG_CONFIG, channels);
  reg_expect(REG_CTRL, 0);
  reg_expect(REG_RUNNING, 0);
  reg_expect(REG_PENDING, 0);
  reg_expect(REG_ERROR, 0);
  reg_expect(REG_LOAD_STATUS, 32'h0000_0007);
  for (int k = 0; k < channels; k++) begin
    reg_expect(reg_start_ptr(k), 0, '1, "reset value");
    reg_expect(reg_cond_sel(k), k, '1, "reset value");
  end

  // register widths and decoding
  for (int k = 0; k < channels; k++) begin
    reg_write(reg_start_ptr(k), 32'hFFFF_FF80 | 32'((k * 13 + 5) % 128));
    reg_write(reg_cond_sel(k), 32'hFFFF_FFE0 | 32'((k * 5 + 9) % 32));
  end
  for (int k = 0; k < channels; k++) begin
    reg_expect(reg_start_ptr(k), (k * 13 + 5) % 128, '1, "written");
    reg_expect(reg_cond_sel(k), (k * 5 + 9) % 32, '1, "written");
  end

  // byte strobes
  reg_write(reg_start_ptr(0), 32'h0000_002A, 4'b0000);
  reg_write(reg_start_ptr(0), 32'h0000_002A, 4'b1110);
  reg_expect(reg_start_ptr(0), 5, '1, "write without byte lane 0");
  reg_write(reg_start_ptr(0), 32'h0000_002A, 4'b0001);
  reg_expect(reg_start_ptr(0), 32'h2A, '1, "write with byte lane 0");
  reg_write(reg_cond_sel(1), 32'h0000_0003, 4'b1110);
  reg_expect(reg_cond_sel(1), 14, '1, "write without byte lane 0");

  // read-only registers take writes with OKAY and ignore them
  reg_write(REG_ID, 32'h0);
  reg_write(REG_CONFIG, 32'h0);
  reg_write(REG_RUNNING, 32'hFFFF_FFFF);
  reg_write(REG_PENDING, 32'hFFFF_FFFF);
  reg_write(REG_ERROR, 32'hFFFF_FFFF);
  reg_expect(REG_ID, ID_VALUE, '1, "after a write");
  reg_expect(REG_CONFIG, channels, '1, "after a write");
  reg_expect(REG_RUNNING, 0, '1, "after a write");
  reg_expect(REG_PENDING, 0, '1, "after a write");
  reg_expect(REG_ERROR, 0, '1, "after a write");

  // address bits 1:0 are ignored
  reg_expect(12'h003, ID_VALUE, '1, "unaligned ID");
  reg_expect(12'h102, 32'h2A, '1, "unaligned CH_START_PTR[0]");

  // unmapped addresses give SLVERR and read 0
  unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h040, 12'h0FC, 12'h108, 12'h10C,
               12'h100 + 12'(16 * channels), 12'h104 + 12'(16 * channels), 12'h1F4, 12'h200, 12'h800, 12'hFFC};
  foreach (unmapped[i]) begin
    axil_read(unmapped[i], data, resp);
    if (resp !== 2'b10 || data !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h: response %0d data 0x%08h", unmapped[i], resp, data));
    axil_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
    if (resp !== 2'b10)
      fail($sformatf("write of unmapped 0x%03h: response %0d", unmapped[i], resp));
  end
  reg_expect(reg_start_ptr(0), 32'h2A, '1, "after unmapped writes");
  for (int k = 1; k < channels; k++) begin
    reg_expect(reg_start_ptr(k), (k * 13 + 5) % 128, '1, "after unmapped writes");
    reg_expect(reg_cond_sel(k), (k * 5 + 9) % 32, '1, "after unmapped writes");
  end

  // a read and a write of one register in one cycle
  same_cycle_access(reg_start_ptr(2), (2 * 13 + 5) % 128, 32'h11);
  same_cycle_access(reg_cond_sel(3), (3 * 5 + 9) % 32, 32'h1D);

  // the malformed flag clears at the edge after the W1C handshake
  send_raw(packet_header(0, 1'b0, 256, 4), 0, 0);
  wait_load_done();
  reg_expect(REG_LOAD_STATUS, 32'h0000_0100, 32'h0000_0100, "after a header with tlast");
  clear_then_read();
  reg_expect(REG_LOAD_STATUS, 32'h0000_0000, 32'h0000_0100, "after the W1C clear");

  // looping programs in descriptors 0..3 and a restart target in 8..9
  for (int ch = 0; ch < channels; ch++) begin
    for (int j = 0; j < 4; j++)
      put_desc(ch, j, 8 * j, 8, 0, (j + 1) % 4, (j + 1) % 4);
    put_desc(ch, 8, 64, 8, 0, 9, 9);
    put_desc(ch, 9, 72, 8, 0, 8, 8);
    put_wave_tagged(ch, 0, 80);
    load_range(ch, 1'b1, 0, 10);
    load_range(ch, 1'b0, 0, 80);
    set_start_ptr(ch, 0);
    set_cond_sel(ch, ch);
  end
  wait_load_done();

  // start and stop of one channel in one write: stop wins
  reg_write(REG_CTRL, 32'h0001_0001);
  wait_cycles(100);
  reg_expect(REG_RUNNING, 0, all_mask, "start and stop in one write");
  reg_expect(REG_PENDING, 0, all_mask, "start and stop in one write");

  // strobes on CTRL
  reg_write(REG_CTRL, 32'(all_mask), 4'b0000);
  wait_cycles(100);
  reg_expect(REG_RUNNING, 0, all_mask, "CTRL without byte lanes");

  // every channel in one write starts in one cycle
  start_promptly(all_mask);
  reg_expect(REG_RUNNING, all_mask, all_mask, "after the start");
  reg_expect(REG_CTRL, 0, '1, "CTRL reads 0");
  reg_write(REG_CTRL, 32'(all_mask) << 16, 4'b0011);
  wait_cycles(100);
  reg_expect(REG_RUNNING, all_mask, all_mask, "stop without byte lanes 2 and 3");

  // start and stop in one write on a running channel
  stop_channels(32'h1, 1'b1);
  wait_cycles(40);
  reg_expect(REG_RUNNING, all_mask & ~1, all_mask, "start and stop of a running channel");

  // a start of a running channel restarts it at CH_START_PTR
  set_start_ptr(1, 8);
  restart_channels(32'h2);
  wait_cycles(100);

  // a start held behind a load for its own table, with PENDING visible
  stop_channels(32'h4);
  put_wave_random(2, 512, 400);
  put_desc(2, 16, 512, 8, 0, 17, 17, random_gain(), random_gain());
  put_desc(2, 17, 600, 24, 3, 16, 16, random_gain(), random_gain());
  load_range(2, 1'b1, 16, 2);
  load_range(2, 1'b0, 512, 400);
  wait_cycles(20);
  set_start_ptr(2, 16);
  start_channels(32'h4);
  reg_expect(REG_PENDING, 32'h4, 32'h4, "start behind a load");
  reg_expect(REG_RUNNING, 0, 32'h4, "start behind a load");
  wait_started(32'h4, first);
  if (stream_queue.size() != 0)
    fail("held start left before the stream drained");
  reg_expect(REG_PENDING, 0, all_mask, "after the held start");
  wait_stopped(32'h4);

  // a stop cancels a pending start
  if (channels > 3) begin
    stop_channels(32'h8);
    put_wave_random(3, 512, 300);
    load_range(3, 1'b0, 512, 300);
    wait_cycles(20);
    reg_write(REG_CTRL, 32'h8);
    reg_expect(REG_PENDING, 32'h8, 32'h8, "start behind a load");
    reg_write(REG_CTRL, 32'h8 << 16);
    reg_expect(REG_PENDING, 0, 32'h8, "stop of a pending start");
    wait_load_done();
    wait_cycles(60);
    reg_expect(REG_RUNNING, 0, 32'h8, "cancelled start");

    // channel 3 loaded just before a start of channels 0 and 3 in one write
    put_wave_random(3, 512, 64);
    put_desc(3, 16, 512, 16, 0, 17, 17, random_gain(), random_gain());
    put_desc(3, 17, 528, 48, 0, 16, 16, random_gain(), random_gain());
    set_start_ptr(3, 16);
    load_range(3, 1'b1, 16, 2);
    load_range(3, 1'b0, 512, 64);
    stream_drain();
    start_and_wait(32'h9);
    wait_cycles(200);
  end

  // bad start descriptors set ERROR, the next start clears it
  stop_channels(all_mask);
  bad_mask = 0;
  for (int ch = 0; ch < channels; ch++) begin
    if (ch >= 4) begin
      bad_mask |= 1 << ch;
      if (ch == 4) put_desc(ch, 30, 0, 0, 0, 0, 0);
      else put_desc(ch, 30, 0, 8, 5 + ch % 3, 0, 0);
      load_range(ch, 1'b1, 30, 1);
      set_start_ptr(ch, 30);
    end
  end
  wait_load_done();
  reg_write(REG_CTRL, 32'(bad_mask));
  wait_cycles(80);
  reg_expect(REG_ERROR, bad_mask, all_mask, "after bad start descriptors");
  reg_expect(REG_RUNNING, 0, all_mask, "after bad start descriptors");
  for (int ch = 4; ch < channels; ch++) set_start_ptr(ch, 0);
  start_promptly(bad_mask);
  reg_expect(REG_ERROR, 0, all_mask, "after good starts");
  wait_cycles(100);
  stop_channels(all_mask);
  check_status();
endtask

// random mix of programs, starts, stops, loads and results
task automatic test_random();
  int actions;
  int area [MAX_CHANNELS];
  int area_ptr [MAX_CHANNELS][2];
  int word_end;
  int ch;
  int mask;
  int wait_pct;
  int max_len;
  actions = 30;
  wait_pct = 20;
  max_len = 24;
  void'($value$plusargs("actions=%d", actions));
  void'($value$plusargs("wait_pct=%d", wait_pct));
  void'($value$plusargs("max_len=%d", max_len));
  for (int c = 0; c < channels; c++) begin
    area_ptr[c][0] = random_program(c, 0, 16, 0, 1, max_len, wait_pct, 4, 3, 1'b0, word_end);
    area_ptr[c][1] = random_program(c, 64, 16, 512, 1, max_len, wait_pct, 4, 3, 1'b0, word_end);
    area[c] = 0;
    load_range(c, 1'b1, 0, 16);
    load_range(c, 1'b0, 0, 400);
    load_range(c, 1'b1, 64, 16);
    load_range(c, 1'b0, 512, 400);
    set_start_ptr(c, area_ptr[c][0]);
    set_cond_sel(c, rnd(32));
  end
  wait_load_done();
  meas_rate = 1 + rnd(30);
  start_and_wait(all_mask);

  for (int a = 0; a < actions; a++) begin
    wait_cycles(40 + rnd(250));
    ch = rnd(channels);
    case (rnd(9))
      0, 1: begin
        mask = 0;
        for (int c = 0; c < channels; c++)
          if (!chan_model_running[c] && chan_state[c] == CH_IDLE && rnd(2) == 0) mask |= 1 << c;
        if (mask != 0) start_and_wait(mask);
      end
      2: if (chan_state[ch] == CH_IDLE && chan_model_running[ch]) stop_channels(1 << ch);
      3: begin
        if (chan_state[ch] == CH_IDLE && chan_model_running[ch]) begin
          area[ch] = 1 - area[ch];
          set_start_ptr(ch, area_ptr[ch][area[ch]]);
          restart_channels(1 << ch);
        end
      end
      4: begin
        // new program in the other area of a stopped channel, started at once
        if (chan_state[ch] == CH_IDLE && !chan_model_running[ch]) begin
          area[ch] = 1 - area[ch];
          area_ptr[ch][area[ch]] = random_program(ch, 64 * area[ch], 16, 512 * area[ch], 1, max_len, wait_pct,
                                                  4, 3, 1'b0, word_end);
          load_range(ch, 1'b1, 64 * area[ch], 16);
          set_start_ptr(ch, area_ptr[ch][area[ch]]);
          load_range(ch, 1'b0, 512 * area[ch], 400);
          stream_drain();
          start_and_wait(1 << ch);
        end
      end
      5: begin
        // words that no program reads, written while the channel plays
        put_wave_random(ch, 900, 100);
        load_range(ch, 1'b0, 900, 8 + rnd(92));
      end
      6: begin
        meas_hold = 1'b1;
        wait_cycles(12);
        set_cond_sel(ch, rnd(32));
        wait_cycles(12);
        meas_hold = 1'b0;
      end
      7: begin
        meas_rate = rnd(4) == 0 ? 1 : rnd(40);
        stream_gap_pct = rnd(3) == 0 ? 0 : rnd(60);
      end
      default: check_status();
    endcase
  end
  wait_load_done();
  check_status();
  stop_channels(all_mask);
  check_status();
endtask
