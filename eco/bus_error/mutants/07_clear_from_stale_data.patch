The clear takes bit 2 of the write data register, which is loaded on the same edge, so it sees the previous write's data instead of the STATUS write's.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -453,7 +453,7 @@
   wire bus_error_clear;
 
   assign bus_error_set   = fail | (state == ERROR_FIRST);
-  assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
+  assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & write_data[2];
 
   always @(posedge clk) begin
     if (!hresetn)
