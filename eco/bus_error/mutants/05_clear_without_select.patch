The clear ignores the address, so any word write with hwdata[2] = 1 clears the flag.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -453,7 +453,7 @@
   wire bus_error_clear;
 
   assign bus_error_set   = fail | (state == ERROR_FIRST);
-  assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
+  assign bus_error_clear = (state == FIRST) & size_ok & write & ahb_hwdata[2];
 
   always @(posedge clk) begin
     if (!hresetn)
