A change of IQ_SWAP while running is refused like a DECIM change.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -183,7 +183,7 @@
   assign dsp_busy  = (dsp_config_req != dsp_config_ack_sync);
   assign coef_busy = (coef_req != coef_ack_seen);
 
-  assign ctrl_bad  = (write_data[2:1] == 2'b11) | ((write_data[2:1] != decim) & ~hold);
+  assign ctrl_bad  = (write_data[2:1] == 2'b11) | ((write_data[3:1] != {iq_swap, decim}) & ~hold);
 
   assign cancel_go = (state == ACCESS) & write & select_cancel & ~mod_in_reset & ~mod_busy;
   assign ctrl_go   = (state == ACCESS) & write & select_ctrl & ~dsp_in_reset & ~ctrl_bad & ~dsp_busy;
