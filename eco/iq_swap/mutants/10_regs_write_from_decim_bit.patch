The CTRL bit takes DECIM[1] of the written word.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -221,7 +221,7 @@
     if (!hresetn)
       iq_swap <= 1'b0;
     else if (ctrl_go)
-      iq_swap <= write_data[3];
+      iq_swap <= write_data[2];
   end
 
   // Resend after hresetn and after each fast reset
