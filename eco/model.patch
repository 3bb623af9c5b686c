diff --git a/model/README.rst b/model/README.rst
index ab2b200..39c3bf8 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -57,7 +57,8 @@ Interface
    * - ``stop(ch, last)``
      - a stop whose last possible sample is in DAC cycle ``last``
    * - ``step(ch, c, valid, data)``
-     - expected ``dac_valid`` and ``dac_data`` of channel ch in DAC cycle c
+     - expected ``dac_valid`` and ``dac_data`` of channel ch in DAC cycle c,
+       in the offset binary of the DAC port
    * - ``step_either(ch, c, valid, data, data_old, unsure)``
      - the same, with the outcome of a table write that races playback
    * - ``settle(at)``
@@ -76,7 +77,9 @@ Interface
    * - ``reset_core()``, ``reset_load()``, ``reset_cfg()``
      - the effect of each port reset
    * - ``gain(sample, gi, gq)``
-     - static, the gain stage on one sample
+     - static, the gain stage on one sample, in two's complement
+   * - ``port_word(sample)``
+     - static, a two's-complement sample as the DAC port sends it
    * - ``make_descriptor``, ``make_header``, ``make_word``
      - static, field packing for directed tests
    * - ``events``
@@ -94,6 +97,11 @@ before DAC cycle f - 13, which is easiest from ``ctl_start`` at the channel
 port in cycle s with f = s + 20. A call that arrives too late is listed in
 ``api_errors``, and the bench should fail on a non-empty queue.
 
+Each 16-bit half of ``dac_data`` leaves the block in offset binary, so a
+value v of the gain stage is sent as v + 32768. In a cycle without a sample
+``step`` returns ``DAC_MID_SCALE`` (0x80008000), the mid-scale word in each
+half.
+
 Events
 ------
 
@@ -198,10 +206,10 @@ Self-test
 ---------
 
 ``tests/model_selftest.sv`` checks the model against hand-computed cases:
-gain rounding and saturation, short segments across the address wrap,
-cut-overs at n + 8 and at once, consecutive waits, start freshness, codes 1
-to 3, bad descriptors, stops and restarts, every malformed-packet rule and
-the race candidates. It is built and run with::
+gain rounding and saturation, the offset binary of the DAC port, short
+segments across the address wrap, cut-overs at n + 8 and at once,
+consecutive waits, start freshness, codes 1 to 3, bad descriptors, stops and
+restarts, every malformed-packet rule and the race candidates. It is built and run with::
 
    verilator --binary --timing -j 1 --top-module model_selftest \
        model/awg_model_pkg.sv tests/model_selftest.sv -Mdir build/model_selftest
diff --git a/model/awg_model_pkg.sv b/model/awg_model_pkg.sv
index 5fb5424..d8a91fc 100644
--- a/model/awg_model_pkg.sv
+++ b/model/awg_model_pkg.sv
@@ -11,6 +11,9 @@ package awg_model_pkg;
 
   localparam longint NEVER = 64'sh7fff_ffff_ffff_ffff;
 
+  // DAC port word while dac_valid is low
+  localparam bit [31:0] DAC_MID_SCALE = 32'h8000_8000;
+
   // decoder states
   localparam int DEC_HEADER = 0;
   localparam int DEC_DATA = 1;
@@ -79,7 +82,7 @@ package awg_model_pkg;
     bit clear_fresh;
     longint latest;
 
-    // last output
+    // last output, in two's complement as the gain stage gives it
     longint out_cycle;
     bit out_valid;
     bit [31:0] out_data;
@@ -226,6 +229,15 @@ package awg_model_pkg;
       return {q[15:0], i[15:0]};
     endfunction
 
+    // offset binary at the DAC port, each half sent as v + 32768
+    static function bit [31:0] port_word(bit [31:0] sample);
+      int i;
+      int q;
+      i = int'($signed(sample[15:0])) + 32768;
+      q = int'($signed(sample[31:16])) + 32768;
+      return {q[15:0], i[15:0]};
+    endfunction
+
     // tables
 
     function void table_write(int ch, bit mem, int addr, bit [63:0] data, longint at = NEVER);
@@ -770,15 +782,15 @@ package awg_model_pkg;
       if (c < state.out_cycle) begin
         api_errors.push_back($sformatf("step: channel %0d asked for DAC cycle %0d after %0d", ch, c, state.out_cycle));
         valid = 0;
-        data = 0;
-        data_old = 0;
+        data = DAC_MID_SCALE;
+        data_old = DAC_MID_SCALE;
         unsure = 1;
         return;
       end
       advance(ch, c);
       valid = state.out_valid;
-      data = state.out_data;
-      data_old = state.out_alt;
+      data = port_word(state.out_data);
+      data_old = port_word(state.out_alt);
       unsure = state.unsure;
     endfunction
 
