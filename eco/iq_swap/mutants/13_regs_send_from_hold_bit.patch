A CTRL write sends its HOLD bit as IQ_SWAP.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -251,7 +251,7 @@
 
   always @(posedge clk) begin
     if (dsp_send)
-      dsp_config_word <= ctrl_go ? write_data[3:0] : {iq_swap, decim, hold};
+      dsp_config_word <= ctrl_go ? {write_data[0], write_data[2:0]} : {iq_swap, decim, hold};
   end
 
   always @(posedge clk) begin
