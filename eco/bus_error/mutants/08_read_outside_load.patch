The flag is ORed at the D input of ahb_hrdata[2] under the STATUS select alone, so an ERROR response, a write or an idle cycle at 0x00C sets bit 2 of the read data.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -469,6 +469,7 @@
   always @(posedge clk) begin
     if (respond & ~write & hresetn)
       ahb_hrdata <= read_value;
+    ahb_hrdata[2] <= ((respond & ~write & hresetn) ? read_value[2] : ahb_hrdata[2]) | (select_status & bus_error);
   end
 
 endmodule
