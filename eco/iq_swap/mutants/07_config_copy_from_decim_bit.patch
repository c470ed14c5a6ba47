The clk_dsp copy takes DECIM[1] in place of IQ_SWAP.

--- a/rtl/dfe_dsp_config.v
+++ b/rtl/dfe_dsp_config.v
@@ -64,7 +64,7 @@
     if (host_reset)
       cfg_iq_swap <= 1'b0;
     else if (config_capture)
-      cfg_iq_swap <= config_word[3];
+      cfg_iq_swap <= config_word[2];
   end
 
   // ==========================================================================
