The set is taken only from the size check in the first data-phase cycle, so ERROR responses decided later (a fast domain in reset, a refused CTRL value, a refused COEF write) leave the flag as it was.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -452,7 +452,7 @@
   wire bus_error_set;
   wire bus_error_clear;
 
-  assign bus_error_set   = fail | (state == ERROR_FIRST);
+  assign bus_error_set   = fail & (state == FIRST);
   assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
 
   always @(posedge clk) begin
