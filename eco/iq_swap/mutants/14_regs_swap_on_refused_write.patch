A refused CTRL write still changes the CTRL bit.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -220,7 +220,7 @@
   always @(posedge clk) begin
     if (!hresetn)
       iq_swap <= 1'b0;
-    else if (ctrl_go)
+    else if ((state == ACCESS) & write & select_ctrl & ~dsp_in_reset & ~dsp_busy)
       iq_swap <= write_data[3];
   end
 
