Nothing sets the flag, so STATUS[2] reads 0 after every ERROR response.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -452,7 +452,7 @@
   wire bus_error_set;
   wire bus_error_clear;
 
-  assign bus_error_set   = fail | (state == ERROR_FIRST);
+  assign bus_error_set   = 1'b0;
   assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
 
   always @(posedge clk) begin
