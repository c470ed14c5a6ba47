STATUS reads return 0 in bit 2 whatever the flag holds.

--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -356,7 +356,7 @@
     if (select_cancel)
       read_value = {24'd0, step, 3'd0, freeze};
     if (select_status)
-      read_value = {29'd0, bus_error, dsp_in_reset, mod_in_reset};
+      read_value = {29'd0, 1'b0, dsp_in_reset, mod_in_reset};
     if (select_tap)
       read_value = {{8{tap_selected[23]}}, tap_selected};
   end
