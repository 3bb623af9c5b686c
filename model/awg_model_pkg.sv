package awg_model_pkg;

  // event kinds
  localparam int EV_START = 0;
  localparam int EV_NEXT = 1;
  localparam int EV_BRANCH = 2;
  localparam int EV_CUT = 3;
  localparam int EV_END = 4;
  localparam int EV_ERROR = 5;
  localparam int EV_HALT = 6;

  localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;

  // DAC port word while dac_valid is low
  localparam bit [31:0] DAC_MID_SCALE = 32'h8000_8000;

  // decoder states
  localparam int DEC_HEADER = 0;
  localparam int DEC_DATA = 1;
  localparam int DEC_DROP = 2;
  localparam int DEC_SKIP = 3;

  // A table write can land in the channel memory in any core cycle from
  // `first` to `last`. A write still open when a reset hits may never land,
  // so it stays open for good (`lost`).
  typedef struct {
    longint first;
    longint last;
    bit lost;
    bit [63:0] data;
  } write_record_t;

  typedef struct {
    int ch;
    bit mem;
    int addr;
  } write_key_t;

  typedef struct {
    longint f;
    int ptr;
  } start_request_t;

  class awg_channel_state;

    // tables and their recent writes
    bit [63:0] wave_base[1024];
    bit [63:0] desc_base[128];
    write_record_t wave_log[int][$];
    write_record_t desc_log[int][$];

    int cond_sel;

    // timeline, all in DAC cycles
    bit timed;
    longint now;
    bit cond_bit[longint];

    // result state
    bit held;
    bit fresh;
    longint held_port;

    // segment walk
    bit running;
    bit error;
    bit unsure;
    int current;
    bit [63:0] desc;
    longint entered;
    longint entered_pred;
    longint history[3];
    longint read_first;
    longint run_first;

    start_request_t starts[$];
    longint stops[$];

    // per-cycle flags, kept here rather than in locals of run_cycle
    bit used;
    bit walking;
    bit clear_fresh;
    longint latest;

    // last output, in two's complement as the gain stage gives it
    longint out_cycle;
    bit out_valid;
    bit [31:0] out_data;
    bit [31:0] out_alt;

    function new();
      timed = 0;
      now = 0;
      held = 0;
      fresh = 0;
      held_port = -1;
      running = 0;
      error = 0;
      unsure = 0;
      current = -1;
      out_cycle = -1;
      out_valid = 0;
      out_data = 0;
      out_alt = 0;
    endfunction

  endclass

  class awg_load_state;

    longint bench_now;

    bit error;
    int good_packets;
    int bad_packets;

    int state;
    bit in_packet;
    int ch;
    bit mem;
    int addr;
    int count;
    int index;

    function new();
      bench_now = -1;
      error = 0;
      good_packets = 0;
      bad_packets = 0;
      state = DEC_HEADER;
      in_packet = 0;
    endfunction

  endclass

  class awg_model;

    typedef struct {
      int ch;
      int kind;
      longint dac_cycle;
      int desc;
      longint result_port_cycle;
      int from_desc;
      bit taken;
      bit result_bit;
      longint bit_port_cycle;
    } event_t;

    int channels;
    awg_channel_state chan[];
    event_t events[$];
    string api_errors[$];

    awg_load_state load;
    write_key_t open_writes[$];

    function new(int count);
      channels = count;
      chan = new[count];
      foreach (chan[k]) begin
        chan[k] = new();
        chan[k].cond_sel = k;
      end
      load = new();
    endfunction

    // field helpers

    static function bit [63:0] make_descriptor(int start, int len, int gi, int gq,
                                               int next, int taken, int code);
      bit [63:0] d;
      d = 0;
      d[9:0] = start[9:0];
      d[20:10] = len[10:0];
      d[32:21] = gi[11:0];
      d[44:33] = gq[11:0];
      d[51:45] = next[6:0];
      d[58:52] = taken[6:0];
      d[61:59] = code[2:0];
      return d;
    endfunction

    static function bit [63:0] make_header(int ch, bit mem, int addr, int count);
      bit [63:0] h;
      h = 0;
      h[3:0] = ch[3:0];
      h[8] = mem;
      h[25:16] = addr[9:0];
      h[42:32] = count[10:0];
      return h;
    endfunction

    static function bit [63:0] make_word(bit [15:0] i0, bit [15:0] q0, bit [15:0] i1, bit [15:0] q1);
      return {q1, i1, q0, i0};
    endfunction

    static function bit descriptor_bad(bit [63:0] d);
      return d[61:59] >= 3'd5 || d[20:10] == 11'd0;
    endfunction

    static function longint pass_length(bit [63:0] d);
      longint words;
      words = longint'(d[20:10]);
      return (2 * words > 16) ? 2 * words : 16;
    endfunction

    // gain arithmetic

    static function bit [31:0] gain(bit [31:0] sample, bit [11:0] gi, bit [11:0] gq);
      longint ei;
      longint eq;
      longint gil;
      longint gql;
      longint i;
      longint q;
      ei = longint'($signed(sample[15:0]));
      eq = longint'($signed(sample[31:16]));
      gil = longint'($signed(gi));
      gql = longint'($signed(gq));
      i = ei * gil - eq * gql;
      q = ei * gql + eq * gil;
      i = (i + 1024) >>> 11;
      q = (q + 1024) >>> 11;
      if (i > 32767) i = 32767;
      if (i < -32768) i = -32768;
      if (q > 32767) q = 32767;
      if (q < -32768) q = -32768;
      return {q[15:0], i[15:0]};
    endfunction

    // offset binary at the DAC port, each half sent as v + 32768
    static function bit [31:0] port_word(bit [31:0] sample);
      int i;
      int q;
      i = int'($signed(sample[15:0])) + 32768;
      q = int'($signed(sample[31:16])) + 32768;
      return {q[15:0], i[15:0]};
    endfunction

    // tables

    function void table_write(int ch, bit mem, int addr, bit [63:0] data, longint at = NEVER);
      write_record_t record;
      write_key_t key;
      if (ch < 0 || ch >= channels) begin
        api_errors.push_back($sformatf("table_write: channel %0d out of range", ch));
        return;
      end
      record.first = (at == NEVER) ? load.bench_now : at;
      record.last = NEVER;
      record.lost = 0;
      record.data = data;
      key.ch = ch;
      key.mem = mem;
      key.addr = mem ? addr % 128 : addr % 1024;
      if (mem) begin
        chan[ch].desc_log[key.addr].push_back(record);
        if (chan[ch].desc_log[key.addr].size() > 8) begin
          chan[ch].desc_base[key.addr] = chan[ch].desc_log[key.addr][0].data;
          void'(chan[ch].desc_log[key.addr].pop_front());
        end
      end
      else begin
        chan[ch].wave_log[key.addr].push_back(record);
        if (chan[ch].wave_log[key.addr].size() > 8) begin
          chan[ch].wave_base[key.addr] = chan[ch].wave_log[key.addr][0].data;
          void'(chan[ch].wave_log[key.addr].pop_front());
        end
      end
      open_writes.push_back(key);
    endfunction

    // newest contents, as the tables hold them once every write has landed
    function bit [63:0] descriptor(int ch, int index);
      if (chan[ch].desc_log.exists(index) && chan[ch].desc_log[index].size() > 0)
        return chan[ch].desc_log[index][$].data;
      return chan[ch].desc_base[index];
    endfunction

    function bit [63:0] waveform(int ch, int addr);
      if (chan[ch].wave_log.exists(addr) && chan[ch].wave_log[addr].size() > 0)
        return chan[ch].wave_log[addr][$].data;
      return chan[ch].wave_base[addr];
    endfunction

    // Value of a word read in some core cycle from lo to hi: the oldest and the
    // newest value that the writes in flight allow. Writes to one word land in
    // the order they were sent.
    function void read_word(int ch, bit mem, int addr, longint lo, longint hi,
                            output bit [63:0] oldest, output bit [63:0] newest);
      write_record_t log[$];
      oldest = mem ? chan[ch].desc_base[addr] : chan[ch].wave_base[addr];
      newest = oldest;
      if (mem && chan[ch].desc_log.exists(addr)) log = chan[ch].desc_log[addr];
      else if (!mem && chan[ch].wave_log.exists(addr)) log = chan[ch].wave_log[addr];
      else return;
      foreach (log[i]) begin
        if (log[i].last < lo) oldest = log[i].data;
        if (log[i].first <= hi) newest = log[i].data;
      end
    endfunction

    // Close the open writes of one word that were sent up to `sent`, as landed
    // by `landed`, or mark every open one lost. Returns 1 if some stay open.
    function bit close_word(write_key_t key, longint sent, longint landed, bit lose);
      write_record_t log[$];
      bit still_open;
      still_open = 0;
      if (key.mem) log = chan[key.ch].desc_log[key.addr];
      else log = chan[key.ch].wave_log[key.addr];
      foreach (log[i]) begin
        if (!log[i].lost && log[i].last == NEVER) begin
          if (lose) log[i].lost = 1;
          else if (log[i].first <= sent) log[i].last = landed;
          else still_open = 1;
        end
      end
      if (key.mem) chan[key.ch].desc_log[key.addr] = log;
      else chan[key.ch].wave_log[key.addr] = log;
      return still_open;
    endfunction

    function void close_writes(longint sent, longint landed);
      write_key_t keep[$];
      foreach (open_writes[n])
        if (close_word(open_writes[n], sent, landed, 0)) keep.push_back(open_writes[n]);
      open_writes = keep;
    endfunction

    // The bench saw the whole write path empty (LOAD_STATUS bit 0) in cycle `at`.
    function void settle(longint at = NEVER);
      longint cycle;
      cycle = (at == NEVER) ? load.bench_now : at;
      close_writes(cycle, cycle);
    endfunction

    function void lose_open_writes();
      foreach (open_writes[n]) void'(close_word(open_writes[n], 0, 0, 1));
      open_writes.delete();
    endfunction

    // table load packets

    function bit header_bad(bit [63:0] h);
      int count;
      int start;
      count = int'(h[42:32]);
      start = int'(h[25:16]);
      if (h[7:4] != 0 || h[15:9] != 0 || h[31:26] != 0 || h[63:43] != 0) return 1;
      if (int'(h[3:0]) >= channels) return 1;
      if (count == 0 || count > 1024) return 1;
      if (h[8] && start + count > 128) return 1;
      if (!h[8] && start + count > 1024) return 1;
      return 0;
    endfunction

    function void malformed();
      load.error = 1;
      load.bad_packets++;
    endfunction

    // one word accepted at the AXI4-Stream port
    function void stream_word(bit [63:0] word, bit last);
      case (load.state)
        DEC_HEADER: begin
          if (last) begin
            malformed();
          end
          else if (header_bad(word)) begin
            malformed();
            load.state = DEC_DROP;
          end
          else begin
            load.ch = int'(word[3:0]);
            load.mem = word[8];
            load.addr = int'(word[25:16]);
            load.count = int'(word[42:32]);
            load.index = 0;
            load.state = DEC_DATA;
          end
        end
        DEC_DATA: begin
          if (load.index < load.count) begin
            table_write(load.ch, load.mem, load.addr + load.index, word);
            load.index++;
            if (last && load.index == load.count) begin
              load.good_packets++;
              load.state = DEC_HEADER;
            end
            else if (last) begin
              malformed();
              load.state = DEC_HEADER;
            end
          end
          else begin
            malformed();
            load.state = last ? DEC_HEADER : DEC_DROP;
          end
        end
        default: begin
          if (last) load.state = DEC_HEADER;
        end
      endcase
      load.in_packet = !last;
    endfunction

    // Whole packets as sent. Returns 1 when every packet that ended here was
    // good and the words end on a tlast.
    function bit packet(bit [63:0] words[$], bit last[$]);
      int good_before;
      int bad_before;
      good_before = load.good_packets;
      bad_before = load.bad_packets;
      foreach (words[i])
        stream_word(words[i], (i < last.size()) ? last[i] : 1'b0);
      return load.bad_packets == bad_before && load.good_packets > good_before && load.state == DEC_HEADER;
    endfunction

    function int packet_count();
      return load.good_packets % 65536;
    endfunction

    function int packets_good();
      return load.good_packets;
    endfunction

    function int packets_bad();
      return load.bad_packets;
    endfunction

    function bit load_error();
      return load.error;
    endfunction

    function void clear_load_error();
      load.error = 0;
    endfunction

    // settings and measurement port

    function void set_cond_sel(int ch, int sel);
      chan[ch].cond_sel = sel & 31;
    endfunction

    // meas_valid high in port cycle n
    function void meas(longint n, bit [31:0] result);
      foreach (chan[k]) begin
        if (chan[k].timed && n + 8 < chan[k].now)
          api_errors.push_back($sformatf("meas: port cycle %0d reached channel %0d after DAC cycle %0d was stepped", n, k, n + 8));
        chan[k].cond_bit[n + 8] = result[chan[k].cond_sel];
      end
    endfunction

    // resets

    function void reset_core();
      foreach (chan[k]) begin
        chan[k].timed = 0;
        chan[k].cond_bit.delete();
        chan[k].held = 0;
        chan[k].fresh = 0;
        chan[k].held_port = -1;
        chan[k].running = 0;
        chan[k].error = 0;
        chan[k].unsure = 0;
        chan[k].current = -1;
        chan[k].starts.delete();
        chan[k].stops.delete();
        chan[k].out_cycle = -1;
        chan[k].out_valid = 0;
        chan[k].out_data = 0;
        chan[k].out_alt = 0;
      end
      lose_open_writes();
      load.state = load.in_packet ? DEC_SKIP : DEC_HEADER;
    endfunction

    function void reset_load();
      lose_open_writes();
      load.state = DEC_HEADER;
      load.in_packet = 0;
    endfunction

    function void reset_cfg();
      foreach (chan[k]) chan[k].cond_sel = k;
      load.error = 0;
      load.good_packets = 0;
      load.bad_packets = 0;
    endfunction

    // channel timeline

    function void set_time(int ch, longint c);
      awg_channel_state state;
      state = chan[ch];
      if (state.timed) return;
      state.timed = 1;
      state.now = c;
      if (state.cond_bit.size() > 0) begin
        longint first;
        void'(state.cond_bit.first(first));
        if (first < state.now) state.now = first;
      end
      foreach (state.starts[i])
        if (state.starts[i].f - 14 < state.now) state.now = state.starts[i].f - 14;
      foreach (state.stops[i])
        if (state.stops[i] < state.now) state.now = state.stops[i];
      state.out_cycle = state.now - 1;
    endfunction

    function void push_event(int ch, int kind, longint cycle, int desc, int from_desc,
                             bit taken, bit used, bit valid, bit result_bit, longint bit_port);
      event_t e;
      e.ch = ch;
      e.kind = kind;
      e.dac_cycle = cycle;
      e.desc = desc;
      e.from_desc = from_desc;
      e.taken = taken;
      e.result_bit = result_bit;
      e.bit_port_cycle = used ? bit_port : -1;
      e.result_port_cycle = (used && valid) ? bit_port : -1;
      events.push_back(e);
    endfunction

    function void halt(int ch, longint cycle);
      awg_channel_state state;
      state = chan[ch];
      if (!state.running) return;
      state.running = 0;
      push_event(ch, EV_HALT, cycle, state.current, state.current, 0, 0, 0, 0, -1);
    endfunction

    // Make `index` current in DAC cycle `cycle`. Returns 0 when it was bad and
    // the channel stopped.
    function bit enter(int ch, int index, longint cycle, longint pred_entered, longint read_from);
      awg_channel_state state;
      bit [63:0] oldest;
      bit [63:0] newest;
      state = chan[ch];
      read_word(ch, 1'b1, index, read_from, cycle - 6, oldest, newest);
      if (oldest != newest) state.unsure = 1;
      state.current = index;
      state.desc = newest;
      state.entered = cycle;
      state.entered_pred = pred_entered;
      state.read_first = read_from;
      state.history[2] = state.history[1];
      state.history[1] = state.history[0];
      state.history[0] = cycle;
      if (descriptor_bad(newest)) begin
        state.running = 0;
        state.error = 1;
        push_event(ch, EV_ERROR, cycle, index, index, 0, 0, 0, 0, -1);
        return 0;
      end
      state.running = 1;
      return 1;
    endfunction

    // One DAC cycle of channel ch. Flags that must survive a block holding a
    // method call live in the channel state: Verilator 5.046 loses a write to
    // a local made ahead of a method call in a conditional block.
    function void run_cycle(int ch, longint d);
      awg_channel_state state;
      bit cond_valid;
      bit valid;
      bit result_bit;
      longint bit_port;
      start_request_t keep[$];
      longint stops_keep[$];
      state = chan[ch];

      // result seen by the engine
      cond_valid = state.cond_bit.exists(d);
      valid = cond_valid || state.fresh;
      result_bit = cond_valid ? state.cond_bit[d] : state.held;
      bit_port = cond_valid ? d - 8 : state.held_port;
      state.used = 0;
      state.clear_fresh = 0;
      state.latest = -1;

      // start segment
      foreach (state.starts[i]) begin
        if (state.starts[i].f == d) begin
          state.run_first = d - 19;
          state.history = '{d - 13, d - 13, d - 13};
          state.unsure = 0;
          push_event(ch, EV_START, d, state.starts[i].ptr, -1, 0, 0, 0, 0, -1);
          void'(enter(ch, state.starts[i].ptr, d, d - 16, d - 19));
        end
      end

      // boundaries and cut-overs
      state.walking = state.running;
      while (state.walking) begin
        bit [2:0] code;
        int next;
        int taken_ptr;
        int from;
        int target;
        int kind;
        bit take;
        longint read_from;
        code = state.desc[61:59];
        next = int'(state.desc[51:45]);
        taken_ptr = int'(state.desc[58:52]);
        from = state.current;
        read_from = (state.history[2] - 6 > state.run_first) ? state.history[2] - 6 : state.run_first;
        kind = -1;
        take = 0;
        target = next;
        if (code != 3'd4 && d == state.entered + pass_length(state.desc)) begin
          if (code == 3'd3) kind = EV_END;
          else if (code == 3'd0) kind = EV_NEXT;
          else kind = EV_BRANCH;
          if (code == 3'd1) take = result_bit;
          if (code == 3'd2) take = !result_bit;
        end
        else if (code == 3'd4 && valid && d >= state.entered && d >= state.entered_pred + 16) begin
          kind = EV_CUT;
          take = result_bit;
        end
        if (take) target = taken_ptr;
        if (kind == EV_BRANCH || kind == EV_CUT) state.used = 1;
        if (kind == EV_END) begin
          push_event(ch, EV_END, d, from, from, 0, 0, 0, 0, -1);
          state.running = 0;
        end
        else if (kind == EV_NEXT) begin
          push_event(ch, EV_NEXT, d, target, from, 0, 0, 0, 0, -1);
          void'(enter(ch, target, d, state.entered, read_from));
        end
        else if (kind >= 0) begin
          push_event(ch, kind, d, target, from, take, 1, valid, result_bit, bit_port);
          void'(enter(ch, target, d, state.entered, read_from));
        end
        if (kind < 0 || !state.running) state.walking = 0;
      end

      // sample
      state.out_cycle = d;
      state.out_valid = 0;
      state.out_data = 0;
      state.out_alt = 0;
      if (state.running) begin
        longint position;
        int word_index;
        int addr;
        longint read_from;
        bit [63:0] oldest;
        bit [63:0] newest;
        position = (d - state.entered) % pass_length(state.desc);
        if (position < 2 * longint'(state.desc[20:10])) begin
          word_index = int'(position / 2);
          addr = (int'(state.desc[9:0]) + word_index) % 1024;
          if (word_index < 4) read_from = state.read_first;
          else read_from = (d - 38 > state.run_first) ? d - 38 : state.run_first;
          read_word(ch, 1'b0, addr, read_from, d - 6, oldest, newest);
          state.out_valid = 1;
          if (position % 2 == 0) begin
            state.out_data = gain(newest[31:0], state.desc[32:21], state.desc[44:33]);
            state.out_alt = gain(oldest[31:0], state.desc[32:21], state.desc[44:33]);
          end
          else begin
            state.out_data = gain(newest[63:32], state.desc[32:21], state.desc[44:33]);
            state.out_alt = gain(oldest[63:32], state.desc[32:21], state.desc[44:33]);
          end
        end
      end

      // ctl_stop, and the halt of a running channel that is started again
      foreach (state.stops[i]) begin
        if (state.stops[i] == d) halt(ch, d + 1);
        if (state.stops[i] > d) stops_keep.push_back(state.stops[i]);
      end
      foreach (state.starts[i]) begin
        if (state.starts[i].f - 14 == d) begin
          halt(ch, d + 1);
          if (state.starts[i].f > state.latest) state.latest = state.starts[i].f;
        end
        if (state.starts[i].f - 13 == d) begin
          state.clear_fresh = 1;
          state.error = 0;
        end
      end

      // drop starts that were entered, stopped or overtaken
      foreach (state.starts[i]) begin
        bit stopped;
        stopped = 0;
        foreach (state.stops[j])
          if (state.stops[j] == d && state.starts[i].f - 14 <= d) stopped = 1;
        if (state.starts[i].f > d && state.starts[i].f >= state.latest && !stopped)
          keep.push_back(state.starts[i]);
      end
      state.starts = keep;
      state.stops = stops_keep;

      // result state for the next cycle
      state.fresh = (state.used || state.clear_fresh) ? 1'b0 : valid;
      state.held = result_bit;
      state.held_port = bit_port;
      if (state.cond_bit.exists(d - 64)) state.cond_bit.delete(d - 64);
    endfunction

    function void advance(int ch, longint c);
      while (chan[ch].now <= c) begin
        run_cycle(ch, chan[ch].now);
        chan[ch].now++;
      end
    endfunction

    // start and stop, in DAC time

    // The start segment's first sample is due at the DAC port in cycle f
    // (ctl_start at the channel port in cycle f - 20).
    function void start(int ch, int start_ptr, longint f);
      awg_channel_state state;
      start_request_t request;
      state = chan[ch];
      close_writes(f - 36, f - 21);
      request.f = f;
      request.ptr = start_ptr & 127;
      if (!state.timed) begin
        state.starts.push_back(request);
        return;
      end
      if (state.now > f) begin
        api_errors.push_back($sformatf("start: channel %0d was stepped past DAC cycle %0d", ch, f));
        return;
      end
      if (state.now > f - 13) begin
        // Catch up on what the start cycle would have done. Exact only for a
        // channel that was idle since f - 13.
        if (state.running)
          api_errors.push_back($sformatf("start: running channel %0d was stepped past DAC cycle %0d", ch, f - 14));
        halt(ch, state.now);
        state.error = 0;
        state.fresh = 0;
        for (longint d = f - 12; d < state.now; d++)
          if (state.cond_bit.exists(d)) state.fresh = 1;
      end
      state.starts.push_back(request);
    endfunction

    // DAC cycle `last` is the last that can carry a sample (ctl_stop at the
    // channel port in cycle last - 6).
    function void stop(int ch, longint last);
      awg_channel_state state;
      state = chan[ch];
      if (!state.timed) begin
        state.stops.push_back(last);
        return;
      end
      if (state.now > last + 1) begin
        api_errors.push_back($sformatf("stop: channel %0d was stepped past DAC cycle %0d", ch, last + 1));
        halt(ch, state.now);
        state.starts.delete();
        return;
      end
      if (state.now == last + 1) begin
        start_request_t keep[$];
        halt(ch, last + 1);
        foreach (state.starts[j])
          if (state.starts[j].f - 14 > last) keep.push_back(state.starts[j]);
        state.starts = keep;
        return;
      end
      state.stops.push_back(last);
    endfunction

    // expected DAC port output

    function void step_either(int ch, longint c, output bit valid, output bit [31:0] data,
                              output bit [31:0] data_old, output bit unsure);
      awg_channel_state state;
      state = chan[ch];
      if (c > load.bench_now) load.bench_now = c;
      set_time(ch, c);
      if (c < state.out_cycle) begin
        api_errors.push_back($sformatf("step: channel %0d asked for DAC cycle %0d after %0d", ch, c, state.out_cycle));
        valid = 0;
        data = DAC_MID_SCALE;
        data_old = DAC_MID_SCALE;
        unsure = 1;
        return;
      end
      advance(ch, c);
      valid = state.out_valid;
      data = port_word(state.out_data);
      data_old = port_word(state.out_alt);
      unsure = state.unsure;
    endfunction

    function void step(int ch, longint c, output bit valid, output bit [31:0] data);
      bit [31:0] data_old;
      bit unsure;
      step_either(ch, c, valid, data, data_old, unsure);
    endfunction

    // status, as of the last DAC cycle stepped

    function bit running(int ch);
      return chan[ch].running || chan[ch].starts.size() > 0;
    endfunction

    function bit error(int ch);
      return chan[ch].error;
    endfunction

    function int current(int ch);
      return chan[ch].running ? chan[ch].current : -1;
    endfunction

  endclass

endpackage
