The clk_dsp copy follows the holding word on every edge, not on the capture.

--- a/rtl/dfe_dsp_config.v
+++ b/rtl/dfe_dsp_config.v
@@ -63,7 +63,7 @@
   always @(posedge clk) begin
     if (host_reset)
       cfg_iq_swap <= 1'b0;
-    else if (config_capture)
+    else
       cfg_iq_swap <= config_word[3];
   end
 
