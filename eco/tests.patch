diff --git a/tests/model_selftest.sv b/tests/model_selftest.sv
index eb9bada..2e60987 100644
--- a/tests/model_selftest.sv
+++ b/tests/model_selftest.sv
@@ -19,6 +19,12 @@ module model_selftest;
     expect_true(got == expected, $sformatf("gain %h * (%h, %h) = %h, expected %h", sample, gi, gq, got, expected));
   endfunction
 
+  function void check_port_word(bit [31:0] sample, bit [31:0] expected);
+    bit [31:0] got;
+    got = awg_model::port_word(sample);
+    expect_true(got == expected, $sformatf("port word of %h = %h, expected %h", sample, got, expected));
+  endfunction
+
   // Waveform whose sample k has I = 2 * (base + k) and Q = -2 * (base + k).
   // With a gain of (0x400, 0) the DAC shows I = base + k, Q = -(base + k).
   function void load_ramp(awg_model model, int ch, int addr, int words, int base);
@@ -43,8 +49,9 @@ module model_selftest;
     expect_true(model.packet(packet_words, packet_last), "descriptor packet accepted");
   endfunction
 
+  // the ramp value at the DAC port, in offset binary
   function bit [31:0] ramp_out(int value);
-    return {16'(-value), 16'(value)};
+    return {16'(32768 - value), 16'(32768 + value)};
   endfunction
 
   // step from `first` to `last` and compare with the ramp value of each cycle
@@ -57,7 +64,7 @@ module model_selftest;
       cycle = first + longint'(i);
       model.step(ch, cycle, valid, data);
       if (values[i] < 0)
-        expect_true(!valid && data == 0, $sformatf("%s: cycle %0d idle (valid %0d data %h)", what, cycle, valid, data));
+        expect_true(!valid && data == 32'h8000_8000, $sformatf("%s: cycle %0d idle (valid %0d data %h)", what, cycle, valid, data));
       else
         expect_true(valid && data == ramp_out(values[i]),
                     $sformatf("%s: cycle %0d value %0d (valid %0d data %h)", what, cycle, values[i], valid, data));
@@ -97,6 +104,14 @@ module model_selftest;
     check_gain(32'h80008000, 12'h800, 12'h800, 32'h7fff0000);
     check_gain(32'ha4603039, 12'h123, 12'hedc, 32'hec1bf9ca);
 
+    // offset binary at the DAC port
+    check_port_word(32'h0000_0000, 32'h8000_8000);
+    check_port_word(32'h7fff_8000, 32'hffff_0000);
+    check_port_word(32'h8000_7fff, 32'h0000_ffff);
+    check_port_word(32'hffff_0001, 32'h7fff_8001);
+    check_port_word(32'hec1b_f9ca, 32'h6c1b_79ca);
+    expect_true(DAC_MID_SCALE == 32'h8000_8000, "mid-scale word");
+
     // short segment across the address wrap, looping on itself
     model = new(4);
     load_ramp(model, 1, 1022, 2, 10);
@@ -355,18 +370,18 @@ module model_selftest;
       model.step_either(0, 141, valid, data, data_old, unsure);
       expect_true(valid && data == ramp_out(9) && data_old == data, "word 4 is not racing");
       model.step_either(0, 160, valid, data, data_old, unsure);
-      expect_true(valid && data == 0 && data_old == ramp_out(12) && !unsure, "word 6 racing");
+      expect_true(valid && data == 32'h8000_8000 && data_old == ramp_out(12) && !unsure, "word 6 racing");
       model.settle(161);
       model.step_either(0, 240, valid, data, data_old, unsure);
-      expect_true(valid && data == 0 && data_old == 0, "word 6 settled");
+      expect_true(valid && data == 32'h8000_8000 && data_old == 32'h8000_8000, "word 6 settled");
       // a segment's first four words can come from a buffer filled two
       // segments earlier
       model.table_write(0, 0, 1, 64'h0, 240);
       model.settle(241);
       model.step_either(0, 294, valid, data, data_old, unsure);
-      expect_true(valid && data == 0 && data_old == ramp_out(2), "buffered word racing");
+      expect_true(valid && data == 32'h8000_8000 && data_old == ramp_out(2), "buffered word racing");
       model.step_either(0, 310, valid, data, data_old, unsure);
-      expect_true(valid && data == 0 && data_old == 0, "buffered word settled");
+      expect_true(valid && data == 32'h8000_8000 && data_old == 32'h8000_8000, "buffered word settled");
       model.table_write(0, 1, 0, awg_model::make_descriptor(0, 8, HALF, 0, 0, 0, 1));
       model.step_either(0, 330, valid, data, data_old, unsure);
       expect_true(unsure, "descriptor racing playback");
@@ -414,7 +429,9 @@ module model_selftest;
 
     // Random walk against a signature that a build without optimization and a
     // four-state simulator gave. It guards against optimizer faults in the
-    // simulator rather than checking the specification.
+    // simulator rather than checking the specification. Each port word is taken
+    // back to two's complement, so the signature of two's-complement samples
+    // still applies.
     model = new(2);
     begin
       int unsigned seed;
@@ -442,7 +459,7 @@ module model_selftest;
         if (seed[31:29] == 0) model.meas(c, seed);
         if (c % 3000 == 2000) model.start(1, int'(c % 128), c + 20);
         model.step(1, c, valid, data);
-        signature = {signature[30:0], signature[31]} ^ data ^ {31'b0, valid};
+        signature = {signature[30:0], signature[31]} ^ (data ^ 32'h8000_8000) ^ {31'b0, valid};
       end
       expect_true(signature == 32'hf7519bbc && model.events.size() == 76,
                   $sformatf("random walk signature %h, %0d events", signature, model.events.size()));
