The flag is cleared while hclk sees the clk_dsp domain in reset, so rst_dsp_n clears it and the ERROR responses that it causes are lost.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -456,7 +456,7 @@
   assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
 
   always @(posedge clk) begin
-    if (!hresetn)
+    if (!hresetn | dsp_in_reset)
       bus_error <= 1'b0;
     else if (bus_error_set)
       bus_error <= 1'b1;
