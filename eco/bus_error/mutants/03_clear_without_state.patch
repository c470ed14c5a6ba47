The clear is not qualified by the transfer state, so an idle cycle or an unselected write that leaves a STATUS write in the address registers clears the flag.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -453,7 +453,7 @@
   wire bus_error_clear;
 
   assign bus_error_set   = fail | (state == ERROR_FIRST);
-  assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
+  assign bus_error_clear = size_ok & write & select_status & ahb_hwdata[2];
 
   always @(posedge clk) begin
     if (!hresetn)
