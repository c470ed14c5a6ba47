hresetn leaves the flag as it was.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -456,9 +456,7 @@
   assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
 
   always @(posedge clk) begin
-    if (!hresetn)
-      bus_error <= 1'b0;
-    else if (bus_error_set)
+    if (bus_error_set)
       bus_error <= 1'b1;
     else if (bus_error_clear)
       bus_error <= 1'b0;
