diff --git a/tb/tegmine_awg_tb.sv b/tb/tegmine_awg_tb.sv
index 4245928..4a83b77 100644
--- a/tb/tegmine_awg_tb.sv
+++ b/tb/tegmine_awg_tb.sv
@@ -645,8 +645,15 @@ module tegmine_awg_tb;
 
   expect_t expects [$];
 
+  // samples read back from the offset binary of the port
+  function automatic logic [31:0] port_sample(logic [31:0] word);
+    return word ^ DAC_MID_SCALE;
+  endfunction
+
   function automatic logic [15:0] dac_q(int ch);
-    return dac_data[32 * ch + 16 +: 16];
+    logic [31:0] sample;
+    sample = port_sample(dac_data[32 * ch +: 32]);
+    return sample[31:16];
   endfunction
 
   // expects (or forbids) a sample whose Q part is q at the DAC port of ch in cycle at
@@ -690,8 +697,10 @@ module tegmine_awg_tb;
   function automatic void watch_channel(int ch);
     logic valid;
     logic [31:0] data;
+    logic [31:0] sample;
     valid = dac_valid[ch];
     data = dac_data[32 * ch +: 32];
+    sample = port_sample(data);
     ring_valid[ch][cycle % RING] = valid;
     ring_data[ch][cycle % RING] = data;
     if (valid) begin
@@ -701,7 +710,7 @@ module tegmine_awg_tb;
     case (chan_state[ch])
       CH_ARMED: begin
         if (valid) begin
-          found_start(ch, data);
+          found_start(ch, sample);
         end else if (cycle > chan_deadline[ch]) begin
           fail($sformatf("channel %0d: start segment %0d never reached the DAC port", ch, chan_ptr[ch]));
           chan_state[ch] = CH_IDLE;
@@ -709,8 +718,8 @@ module tegmine_awg_tb;
       end
       // the old sequence ends as for a stop, 13 cycles ahead of the new one
       CH_RESTART: begin
-        if (valid && data == chan_restart_sample[ch] && chan_quiet[ch] >= 13) begin
-          found_start(ch, data);
+        if (valid && sample == chan_restart_sample[ch] && chan_quiet[ch] >= 13) begin
+          found_start(ch, sample);
         end else if (cycle > chan_deadline[ch]) begin
           fail($sformatf("channel %0d: restart at segment %0d never reached the DAC port", ch, chan_ptr[ch]));
           chan_state[ch] = CH_IDLE;
@@ -753,8 +762,9 @@ module tegmine_awg_tb;
         if (model_valid) compared_samples++;
         valid = ring_valid[ch][c % RING];
         data = ring_data[ch][c % RING];
-        if (!valid && data != 0)
-          fail($sformatf("channel %0d DAC cycle %0d: dac_data 0x%08h while dac_valid is low", ch, c, data));
+        if (!valid && data !== DAC_MID_SCALE)
+          fail($sformatf("channel %0d DAC cycle %0d: dac_data 0x%08h while dac_valid is low, not mid-scale",
+                         ch, c, data));
         else if (valid !== model_valid || (valid && data !== model_data && data !== model_old))
           fail($sformatf("channel %0d DAC cycle %0d: valid %0d data 0x%08h, model valid %0d data 0x%08h",
                          ch, c, valid, data, model_valid, model_data));
@@ -780,6 +790,64 @@ module tegmine_awg_tb;
     end
   end
 
+  // mid-scale at every DAC port, judged without the model
+  // The E7 register clears on the fourth edge after core_rst_n falls (two synchronizer flops and
+  // the spine stage come first), so reset cycles are judged from the fifth, which also allows for
+  // an assertion that meets an edge.
+  localparam int RESET_EDGES = 5;
+
+  int reset_edges = 0;
+  bit port_check_on = 1'b0;
+  longint idle_words = 0;
+  longint reset_words = 0;
+
+  // the first fault of each port before CONFIG gives the channel count
+  string early_fault [MAX_CHANNELS] = '{default: ""};
+
+  function automatic string port_fault(int ch, bit in_reset, logic valid, logic [31:0] data);
+    if (in_reset)
+      return $sformatf("channel %0d: dac_valid %b dac_data 0x%08h in core reset, expected no sample and mid-scale",
+                       ch, valid, data);
+    return $sformatf("channel %0d: dac_data 0x%08h while dac_valid is low, not mid-scale", ch, data);
+  endfunction
+
+  function automatic void check_dac_ports();
+    bit in_reset;
+    logic valid;
+    logic [31:0] data;
+    in_reset = reset_edges >= RESET_EDGES;
+    if (in_reset) port_check_on = 1'b1;
+    if (!port_check_on) return;
+    for (int ch = 0; ch < MAX_CHANNELS; ch++) begin
+      if (channels == 0 || ch < channels) begin
+        valid = dac_valid[ch];
+        data = dac_data[32 * ch +: 32];
+        if ((in_reset && valid !== 1'b0) || (valid !== 1'b1 && data !== DAC_MID_SCALE)) begin
+          if (channels > 0) begin
+            fail(port_fault(ch, in_reset, valid, data));
+          end else if (early_fault[ch] == "") begin
+            early_fault[ch] = $sformatf("%s, in cycle %0d", port_fault(ch, in_reset, valid, data), cycle);
+          end
+        end else if (in_reset) begin
+          reset_words++;
+        end else if (valid !== 1'b1) begin
+          idle_words++;
+        end
+      end
+    end
+  endfunction
+
+  function automatic void report_early_faults();
+    for (int ch = 0; ch < channels; ch++)
+      if (early_fault[ch] != "") fail(early_fault[ch]);
+  endfunction
+
+  // the core domain runs on scan_clk in test mode
+  always @(posedge core_clk) if (!scan_phase) reset_edges <= core_rst_n ? 0 : reset_edges + 1;
+  always @(posedge scan_clk) if (scan_phase) reset_edges <= core_rst_n ? 0 : reset_edges + 1;
+  always @(negedge core_clk) if (!scan_phase) check_dac_ports();
+  always @(negedge scan_clk) if (scan_phase) check_dac_ports();
+
   // channel control through CTRL
   task automatic arm_channels(int mask, int limit);
     for (int ch = 0; ch < channels; ch++) begin
@@ -1282,6 +1350,7 @@ module tegmine_awg_tb;
       channels = 4;
     end
     all_mask = (1 << channels) - 1;
+    report_early_faults();
     model = new(channels);
     compare_from = cycle + LAG + 1;
     meas_hold = 1'b0;
@@ -1313,6 +1382,7 @@ module tegmine_awg_tb;
     if (failures == 0) begin
       $display("bench: %0d core cycles, %0d samples compared, %0d results, %0d stream words",
                cycle, compared_samples, meas_count, stream_accepted);
+      $display("bench: %0d idle and %0d reset port words at mid-scale", idle_words, reset_words);
       $display("BENCH PASS");
       $finish;
     end
diff --git a/tb/tegmine_awg_tests.svh b/tb/tegmine_awg_tests.svh
index e25025a..04d7c27 100644
--- a/tb/tegmine_awg_tests.svh
+++ b/tb/tegmine_awg_tests.svh
@@ -1016,7 +1016,7 @@ task automatic test_mode_load();
     @(negedge scan_clk);
     waited++;
     word = shadow_wave[ch][500 + samples / 2];
-    expected = apply_gain(samples % 2 ? word[63:32] : word[31:0], desc[32:21], desc[44:33]);
+    expected = awg_model::port_word(apply_gain(samples % 2 ? word[63:32] : word[31:0], desc[32:21], desc[44:33]));
     if (dac_valid[ch] === 1'b1) begin
       if (dac_data[32 * ch +: 32] !== expected)
         fail($sformatf("test mode: channel %0d sample %0d is 0x%08h, expected 0x%08h",
@@ -1025,8 +1025,9 @@ task automatic test_mode_load();
     end else if (samples > 0) begin
       fail($sformatf("test mode: channel %0d paused after %0d of 16 samples", ch, samples));
       break;
-    end else if (dac_data[32 * ch +: 32] !== 32'h0) begin
-      fail($sformatf("test mode: channel %0d dac_data 0x%08h while dac_valid is low", ch, dac_data[32 * ch +: 32]));
+    end else if (dac_data[32 * ch +: 32] !== DAC_MID_SCALE) begin
+      fail($sformatf("test mode: channel %0d dac_data 0x%08h while dac_valid is low, not mid-scale",
+                     ch, dac_data[32 * ch +: 32]));
     end
   end
   repeat (8) begin
