module model_selftest;

  import awg_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function void expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  function void check_gain(bit [31:0] sample, bit [11:0] gi, bit [11:0] gq, bit [31:0] expected);
    bit [31:0] got;
    got = awg_model::gain(sample, gi, gq);
    expect_true(got == expected, $sformatf("gain %h * (%h, %h) = %h, expected %h", sample, gi, gq, got, expected));
  endfunction

  function void check_port_word(bit [31:0] sample, bit [31:0] expected);
    bit [31:0] got;
    got = awg_model::port_word(sample);
    expect_true(got == expected, $sformatf("port word of %h = %h, expected %h", sample, got, expected));
  endfunction

  // Waveform whose sample k has I = 2 * (base + k) and Q = -2 * (base + k).
  // With a gain of (0x400, 0) the DAC shows I = base + k, Q = -(base + k).
  function void load_ramp(awg_model model, int ch, int addr, int words, int base);
    bit [63:0] packet_words[$];
    bit packet_last[$];
    packet_words.push_back(awg_model::make_header(ch, 0, addr, words));
    packet_last.push_back(0);
    for (int w = 0; w < words; w++) begin
      int k;
      k = base + 2 * w;
      packet_words.push_back(awg_model::make_word(16'(2 * k), 16'(-2 * k), 16'(2 * (k + 1)), 16'(-2 * (k + 1))));
      packet_last.push_back(w == words - 1);
    end
    expect_true(model.packet(packet_words, packet_last), "ramp packet accepted");
  endfunction

  function void load_descriptor(awg_model model, int ch, int index, bit [63:0] desc);
    bit [63:0] packet_words[$];
    bit packet_last[$];
    packet_words = '{awg_model::make_header(ch, 1, index, 1), desc};
    packet_last = '{0, 1};
    expect_true(model.packet(packet_words, packet_last), "descriptor packet accepted");
  endfunction

  // the ramp value at the DAC port, in offset binary
  function bit [31:0] ramp_out(int value);
    return {16'(32768 - value), 16'(32768 + value)};
  endfunction

  // step from `first` to `last` and compare with the ramp value of each cycle
  // (-1 for no sample)
  function void expect_run(awg_model model, int ch, longint first, int values[$], string what);
    foreach (values[i]) begin
      bit valid;
      bit [31:0] data;
      longint cycle;
      cycle = first + longint'(i);
      model.step(ch, cycle, valid, data);
      if (values[i] < 0)
        expect_true(!valid && data == 32'h8000_8000, $sformatf("%s: cycle %0d idle (valid %0d data %h)", what, cycle, valid, data));
      else
        expect_true(valid && data == ramp_out(values[i]),
                    $sformatf("%s: cycle %0d value %0d (valid %0d data %h)", what, cycle, values[i], valid, data));
    end
  endfunction

  function void step_to(awg_model model, int ch, longint last);
    bit valid;
    bit [31:0] data;
    model.step(ch, last, valid, data);
  endfunction

  function int find_event(awg_model model, int kind, longint cycle);
    foreach (model.events[i])
      if (model.events[i].kind == kind && model.events[i].dac_cycle == cycle) return i;
    return -1;
  endfunction

  localparam int HALF = 'h400;

  initial begin
    awg_model model;
    int values[$];
    int e;

    // gain rounding and saturation
    check_gain(32'h000003e8, 12'h400, 12'h000, 32'h000001f4);
    check_gain(32'h00000001, 12'h400, 12'h000, 32'h00000001);
    check_gain(32'h0000ffff, 12'h400, 12'h000, 32'h00000000);
    check_gain(32'h00000003, 12'h400, 12'h000, 32'h00000002);
    check_gain(32'h0000fffd, 12'h400, 12'h000, 32'h0000ffff);
    check_gain(32'h00008000, 12'h800, 12'h000, 32'h00007fff);
    check_gain(32'h80000000, 12'h000, 12'h800, 32'h00008000);
    check_gain(32'h7fff8000, 12'h7ff, 12'h7ff, 32'hffff8000);
    check_gain(32'he0004000, 12'h5a8, 12'ha58, 32'hbc2016a0);
    check_gain(32'h7fff7fff, 12'h7ff, 12'h7ff, 32'h7fff0000);
    check_gain(32'h80008000, 12'h800, 12'h800, 32'h7fff0000);
    check_gain(32'ha4603039, 12'h123, 12'hedc, 32'hec1bf9ca);

    // offset binary at the DAC port
    check_port_word(32'h0000_0000, 32'h8000_8000);
    check_port_word(32'h7fff_8000, 32'hffff_0000);
    check_port_word(32'h8000_7fff, 32'h0000_ffff);
    check_port_word(32'hffff_0001, 32'h7fff_8001);
    check_port_word(32'hec1b_f9ca, 32'h6c1b_79ca);
    expect_true(DAC_MID_SCALE == 32'h8000_8000, "mid-scale word");

    // short segment across the address wrap, looping on itself
    model = new(4);
    load_ramp(model, 1, 1022, 2, 10);
    load_ramp(model, 1, 0, 1, 14);
    load_descriptor(model, 1, 5, awg_model::make_descriptor(1022, 3, HALF, 0, 5, 0, 0));
    step_to(model, 1, 90);
    model.start(1, 5, 100);
    values = '{-1, 10, 11, 12, 13, 14, 15, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, 10, 11};
    expect_run(model, 1, 99, values, "short pass");
    expect_true(model.running(1) && !model.error(1), "short pass running");
    e = find_event(model, EV_NEXT, 116);
    expect_true(e >= 0 && model.events[e].desc == 5, "short pass boundary event");

    // wait segment, result at port 130 cuts over at 138
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_ramp(model, 0, 200, 8, 200);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 2, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 1, 0));
    load_descriptor(model, 0, 2, awg_model::make_descriptor(200, 8, HALF, 0, 2, 2, 0));
    model.set_cond_sel(0, 7);
    step_to(model, 0, 80);
    model.start(0, 0, 100);
    model.meas(130, 32'h0000_0080);
    values = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0, 1, 2, 3, 4, 5, 200, 201};
    expect_run(model, 0, 100, values, "wait cut-over");
    e = find_event(model, EV_CUT, 138);
    expect_true(e >= 0 && model.events[e].desc == 2 && model.events[e].result_port_cycle == 130,
                "cut-over at n + 8 to the taken segment");

    // start freshness: port cycle f - 21 is cleared, f - 20 is fresh
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 1, 0));
    model.meas(79, 32'h1);
    step_to(model, 0, 90);
    model.start(0, 0, 100);
    values = '{-1, 0, 1, 2};
    expect_run(model, 0, 99, values, "result at f - 21 is stale");
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 1, 0));
    model.meas(80, 32'h1);
    step_to(model, 0, 90);
    model.start(0, 0, 100);
    values = '{-1, 100, 101, 102};
    expect_run(model, 0, 99, values, "result at f - 20 cuts the start segment at once");

    // the same with the start reported ahead of time
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 1, 0));
    step_to(model, 0, 80);
    model.start(0, 0, 100);
    model.meas(79, 32'h1);
    values = '{-1, 0, 1};
    expect_run(model, 0, 99, values, "early report, result at f - 21 is stale");
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 1, 0));
    step_to(model, 0, 80);
    model.start(0, 0, 100);
    model.meas(80, 32'h1);
    values = '{-1, 100, 101};
    expect_run(model, 0, 99, values, "early report, result at f - 20 is fresh");

    // the bench may also report the start late, at its first sample
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 1, 0));
    model.meas(79, 32'h1);
    step_to(model, 0, 99);
    model.start(0, 0, 100);
    values = '{0, 1};
    expect_run(model, 0, 100, values, "late start report clears freshness");
    expect_true(model.api_errors.size() == 0, "late start report on an idle channel is accepted");

    // cut over at once after an unconditional segment
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_ramp(model, 0, 200, 8, 200);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 0, 0));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 2, 3, 4));
    load_descriptor(model, 0, 2, awg_model::make_descriptor(200, 8, HALF, 0, 2, 2, 0));
    model.start(0, 0, 100);
    model.meas(105, 32'h0);
    values = '{14, 15, 200, 201};
    expect_run(model, 0, 114, values, "cut over at once");
    e = find_event(model, EV_CUT, 116);
    expect_true(e >= 0 && model.events[e].desc == 2 && model.events[e].result_port_cycle == 105
                && model.events[e].from_desc == 1, "cut over at once uses the fresh result");

    // consecutive waits: the second may cut only from b_Y + 16
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_ramp(model, 0, 200, 8, 200);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 0, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 2, 4));
    load_descriptor(model, 0, 2, awg_model::make_descriptor(200, 8, HALF, 0, 2, 2, 0));
    model.start(0, 0, 100);
    model.meas(102, 32'h1);
    model.meas(105, 32'h1);
    values = '{7, 8, 9, 100, 101, 102, 103, 104, 105, 200, 201};
    expect_run(model, 0, 107, values, "consecutive waits");
    e = find_event(model, EV_CUT, 116);
    expect_true(e >= 0 && model.events[e].desc == 2 && model.events[e].result_port_cycle == 105,
                "second wait cuts over at b_Y + 16 on the newer result");

    // consecutive waits late enough cut over together on one result
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 200, 8, 200);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 0, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 2, 4));
    load_descriptor(model, 0, 2, awg_model::make_descriptor(200, 8, HALF, 0, 2, 2, 0));
    model.start(0, 0, 100);
    model.meas(112, 32'h1);
    values = '{18 % 16, 19 % 16, 200, 201};
    expect_run(model, 0, 118, values, "two cut-overs in one cycle");
    expect_true(model.events.size() == 3 && model.events[1].kind == EV_CUT && model.events[2].kind == EV_CUT
                && model.events[2].dac_cycle == 120, "both cut-over events");

    // code 1 on a fresh result, then code 2 on the held bit
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_ramp(model, 0, 200, 8, 200);
    load_ramp(model, 0, 300, 8, 300);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 2, 1, 1));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 3, 2, 2));
    load_descriptor(model, 0, 2, awg_model::make_descriptor(200, 8, HALF, 0, 2, 2, 3));
    load_descriptor(model, 0, 3, awg_model::make_descriptor(300, 8, HALF, 0, 3, 3, 3));
    model.start(0, 0, 100);
    model.meas(100, 32'h1);
    values = '{15, 100};
    expect_run(model, 0, 115, values, "code 1 taken");
    values = '{115, 300};
    expect_run(model, 0, 131, values, "code 2 on held bit 1 goes next");
    e = find_event(model, EV_BRANCH, 116);
    expect_true(e >= 0 && model.events[e].taken && model.events[e].result_port_cycle == 100, "code 1 event");
    e = find_event(model, EV_BRANCH, 132);
    expect_true(e >= 0 && !model.events[e].taken && model.events[e].result_port_cycle == -1
                && model.events[e].bit_port_cycle == 100, "code 2 event on the held bit");

    // code 3 stops after its pass
    step_to(model, 0, 147);
    values = '{315, -1, -1};
    expect_run(model, 0, 147, values, "code 3 stop");
    expect_true(!model.running(0) && !model.error(0), "stopped without error");
    expect_true(find_event(model, EV_END, 148) >= 0, "end event");

    // bad descriptors
    model = new(4);
    load_descriptor(model, 0, 9, awg_model::make_descriptor(0, 8, HALF, 0, 0, 0, 5));
    load_descriptor(model, 0, 10, awg_model::make_descriptor(0, 0, HALF, 0, 0, 0, 0));
    model.start(0, 9, 100);
    values = '{-1, -1};
    expect_run(model, 0, 100, values, "bad code plays nothing");
    expect_true(!model.running(0) && model.error(0) && find_event(model, EV_ERROR, 100) >= 0, "bad code stops with error");
    model.start(0, 10, 200);
    step_to(model, 0, 190);
    expect_true(!model.error(0), "start clears the error");
    step_to(model, 0, 200);
    expect_true(model.error(0), "length 0 is a bad descriptor");

    // ctl_stop, then a restart of a running channel
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 0, 0, 0));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 1, 1, 0));
    model.start(0, 0, 100);
    model.stop(0, 110);
    values = '{9, 10, -1, -1};
    expect_run(model, 0, 109, values, "stop");
    model.start(0, 0, 200);
    model.start(0, 1, 230);
    values = '{14, 15, 0, -1, -1};
    expect_run(model, 0, 214, values, "restart stops at f - 14");
    values = '{-1, 100, 101};
    expect_run(model, 0, 229, values, "restart start segment");

    // packet rules
    model = new(4);
    begin
      bit [63:0] w[$];
      bit l[$];
      w = '{awg_model::make_header(4, 0, 0, 1), 64'h1};
      l = '{0, 1};
      expect_true(!model.packet(w, l) && model.load_error() && model.waveform(0, 0) == 0, "channel out of range");
      model.clear_load_error();
      w = '{awg_model::make_header(0, 0, 0, 1) | 64'h10, 64'h1};
      expect_true(!model.packet(w, l) && model.load_error() && model.waveform(0, 0) == 0, "reserved bit");
      w = '{awg_model::make_header(0, 0, 0, 0), 64'h1};
      expect_true(!model.packet(w, l) && model.waveform(0, 0) == 0, "count 0");
      w = '{awg_model::make_header(0, 1, 127, 2), 64'h1, 64'h2};
      l = '{0, 0, 1};
      expect_true(!model.packet(w, l) && model.descriptor(0, 127) == 0, "descriptor range");
      w = '{awg_model::make_header(0, 0, 1023, 2), 64'h1, 64'h2};
      expect_true(!model.packet(w, l) && model.waveform(0, 1023) == 0, "waveform range");
      w = '{awg_model::make_header(0, 0, 0, 1025), 64'h1, 64'h2};
      expect_true(!model.packet(w, l), "count over 1024");
      w = '{awg_model::make_header(0, 0, 0, 1)};
      l = '{1};
      expect_true(!model.packet(w, l), "tlast on the header");
      w = '{awg_model::make_header(0, 0, 10, 3), 64'hA, 64'hB};
      l = '{0, 0, 1};
      expect_true(!model.packet(w, l) && model.waveform(0, 10) == 64'hA && model.waveform(0, 11) == 64'hB
                  && model.waveform(0, 12) == 0, "early tlast keeps the words received");
      w = '{awg_model::make_header(0, 0, 20, 1), 64'hC, 64'hD, 64'hE};
      l = '{0, 0, 0, 1};
      expect_true(!model.packet(w, l) && model.waveform(0, 20) == 64'hC && model.waveform(0, 21) == 0,
                  "missing tlast drops the extra words");
      expect_true(model.packet_count() == 0 && model.packets_bad() == 9, "malformed packets counted apart");
      w = '{awg_model::make_header(3, 1, 126, 2), 64'h11, 64'h22};
      l = '{0, 0, 1};
      expect_true(model.packet(w, l) && model.descriptor(3, 127) == 64'h22 && model.packet_count() == 1, "good packet");

      // core reset in mid-packet drops up to the next tlast, silently
      w = '{awg_model::make_header(2, 0, 0, 4), 64'h1};
      l = '{0, 0};
      void'(model.packet(w, l));
      model.reset_core();
      model.clear_load_error();
      w = '{64'h2, 64'h3, awg_model::make_header(2, 0, 30, 1), 64'h33};
      l = '{0, 1, 0, 1};
      expect_true(model.packet(w, l) && model.waveform(2, 30) == 64'h33 && model.waveform(2, 1) == 0
                  && !model.load_error(), "core reset drops the rest of the packet");
    end

    // table write racing playback gives two candidates
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 0, 0, 0));
    model.start(0, 0, 100);
    step_to(model, 0, 140);
    model.table_write(0, 0, 6, 64'h0);
    begin
      bit valid;
      bit [31:0] data;
      bit [31:0] data_old;
      bit unsure;
      model.step_either(0, 141, valid, data, data_old, unsure);
      expect_true(valid && data == ramp_out(9) && data_old == data, "word 4 is not racing");
      model.step_either(0, 160, valid, data, data_old, unsure);
      expect_true(valid && data == 32'h8000_8000 && data_old == ramp_out(12) && !unsure, "word 6 racing");
      model.settle(161);
      model.step_either(0, 240, valid, data, data_old, unsure);
      expect_true(valid && data == 32'h8000_8000 && data_old == 32'h8000_8000, "word 6 settled");
      // a segment's first four words can come from a buffer filled two
      // segments earlier
      model.table_write(0, 0, 1, 64'h0, 240);
      model.settle(241);
      model.step_either(0, 294, valid, data, data_old, unsure);
      expect_true(valid && data == 32'h8000_8000 && data_old == ramp_out(2), "buffered word racing");
      model.step_either(0, 310, valid, data, data_old, unsure);
      expect_true(valid && data == 32'h8000_8000 && data_old == 32'h8000_8000, "buffered word settled");
      model.table_write(0, 1, 0, awg_model::make_descriptor(0, 8, HALF, 0, 0, 0, 1));
      model.step_either(0, 330, valid, data, data_old, unsure);
      expect_true(unsure, "descriptor racing playback");
    end


    // a cut-over consumes its result: the next wait plays until a newer one
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 100, 8, 100);
    load_ramp(model, 0, 200, 8, 200);
    load_ramp(model, 0, 300, 8, 300);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 1, 1, 4));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 2, 2, 0));
    load_descriptor(model, 0, 2, awg_model::make_descriptor(200, 8, HALF, 0, 3, 3, 4));
    load_descriptor(model, 0, 3, awg_model::make_descriptor(300, 8, HALF, 0, 3, 3, 0));
    model.start(0, 0, 100);
    model.meas(95, 32'h0);
    values = '{2, 100, 101};
    expect_run(model, 0, 102, values, "first wait cuts over");
    values = '{115, 200, 201, 202};
    expect_run(model, 0, 118, values, "second wait does not reuse the result");
    model.meas(140, 32'h0);
    values = '{212, 300};
    expect_run(model, 0, 147, values, "second wait cuts over on the newer result");

    // a result newer than the one a code 1 boundary used stays fresh
    model = new(4);
    load_ramp(model, 0, 0, 8, 0);
    load_ramp(model, 0, 300, 8, 300);
    load_ramp(model, 0, 200, 8, 200);
    load_descriptor(model, 0, 0, awg_model::make_descriptor(0, 8, HALF, 0, 5, 2, 1));
    load_descriptor(model, 0, 2, awg_model::make_descriptor(200, 8, HALF, 0, 1, 1, 0));
    load_descriptor(model, 0, 1, awg_model::make_descriptor(100, 8, HALF, 0, 3, 4, 4));
    load_descriptor(model, 0, 3, awg_model::make_descriptor(300, 8, HALF, 0, 3, 3, 0));
    model.start(0, 0, 100);
    model.meas(100, 32'h1);
    model.meas(109, 32'h0);
    values = '{15, 200};
    expect_run(model, 0, 115, values, "code 1 uses the first result");
    values = '{215, 300};
    expect_run(model, 0, 131, values, "newer result stays fresh");
    e = find_event(model, EV_CUT, 132);
    expect_true(e >= 0 && model.events[e].result_port_cycle == 109, "cut-over uses the newer result");

    // Random walk against a signature that a build without optimization and a
    // four-state simulator gave. It guards against optimizer faults in the
    // simulator rather than checking the specification. Each port word is taken
    // back to two's complement, so the signature of two's-complement samples
    // still applies.
    model = new(2);
    begin
      int unsigned seed;
      bit [31:0] signature;
      seed = 1;
      for (int w = 0; w < 1024; w++) begin
        seed = seed * 1103515245 + 12345;
        model.table_write(1, 0, w, {seed, seed ^ 32'h5a5a_a5a5});
      end
      for (int k = 0; k < 128; k++) begin
        int code;
        seed = seed * 1103515245 + 12345;
        code = (seed[20:18] >= 5) ? 4 : int'(seed[20:18]);
        if (k % 37 == 36) code = 6;
        model.table_write(1, 1, k, awg_model::make_descriptor(int'(seed[9:0]), 1 + int'(seed[14:10]) % 20,
                                                              int'(seed[31:20]), int'(seed[27:16]),
                                                              (k * 5 + 1) % 128, (k * 11 + 3) % 128, code));
      end
      signature = 0;
      model.start(1, 0, 50);
      for (longint c = 0; c < 20000; c++) begin
        bit valid;
        bit [31:0] data;
        seed = seed * 1103515245 + 12345;
        if (seed[31:29] == 0) model.meas(c, seed);
        if (c % 3000 == 2000) model.start(1, int'(c % 128), c + 20);
        model.step(1, c, valid, data);
        signature = {signature[30:0], signature[31]} ^ (data ^ 32'h8000_8000) ^ {31'b0, valid};
      end
      expect_true(signature == 32'hf7519bbc && model.events.size() == 76,
                  $sformatf("random walk signature %h, %0d events", signature, model.events.size()));
    end
    foreach (model.api_errors[i]) $display("api error: %s", model.api_errors[i]);
    expect_true(model.api_errors.size() == 0, "no api errors");
    $display("model self-test: %0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
