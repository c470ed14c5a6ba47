CTRL reads bit 3 as 0.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -351,7 +351,7 @@
     if (select_id)
       read_value = ID_VALUE;
     if (select_ctrl)
-      read_value = {28'd0, iq_swap, decim, hold};
+      read_value = {28'd0, 1'b0, decim, hold};
     if (select_cancel)
       read_value = {24'd0, step, 3'd0, freeze};
     if (select_status)
