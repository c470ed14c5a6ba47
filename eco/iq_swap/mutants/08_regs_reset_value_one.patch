hresetn sets the CTRL bit to 1.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -219,7 +219,7 @@
   // CTRL write that ends OKAY
   always @(posedge clk) begin
     if (!hresetn)
-      iq_swap <= 1'b0;
+      iq_swap <= 1'b1;
     else if (ctrl_go)
       iq_swap <= write_data[3];
   end
