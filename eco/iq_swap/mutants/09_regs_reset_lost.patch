The CTRL bit has no reset.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -218,9 +218,7 @@
   // CTRL IQ_SWAP (release 1.1): no rule refuses it, so it follows every
   // CTRL write that ends OKAY
   always @(posedge clk) begin
-    if (!hresetn)
-      iq_swap <= 1'b0;
-    else if (ctrl_go)
+    if (ctrl_go)
       iq_swap <= write_data[3];
   end
 
