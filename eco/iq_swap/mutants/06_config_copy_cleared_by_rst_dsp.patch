rst_dsp_n clears the clk_dsp copy.

--- a/rtl/dfe_dsp_config.v
+++ b/rtl/dfe_dsp_config.v
@@ -61,7 +61,7 @@
 
   // CTRL IQ_SWAP (release 1.1), applied on the same edge as HOLD and DECIM
   always @(posedge clk) begin
-    if (host_reset)
+    if (host_reset | reset)
       cfg_iq_swap <= 1'b0;
     else if (config_capture)
       cfg_iq_swap <= config_word[3];
