diff --git a/rtl/awg_channel.v b/rtl/awg_channel.v
index b25ec33..20694fc 100644
--- a/rtl/awg_channel.v
+++ b/rtl/awg_channel.v
@@ -174,15 +174,22 @@ module awg_channel (
     );
 
     // E7 at the south edge
+    wire [31:0] dac_word;
+
     awg_dac_out u_dac_out (
         .clk       (core_clk),
         .rst_n     (rst_n),
         .in_valid  (gain_valid),
         .in_data   (gain_data),
         .dac_valid (dac_valid),
-        .dac_data  (dac_data)
+        .dac_data  (dac_word)
     );
 
+    // offset binary for the DAC
+    // The register keeps the two's-complement word and only the sign bits leave inverted, so a cleared
+    // register gives mid-scale (0x8000 in each half) in every idle and reset cycle.
+    assign dac_data = {~dac_word[31], dac_word[30:16], ~dac_word[15], dac_word[14:0]};
+
     assign scan_out = 16'd0;
 
 endmodule
