--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -161,6 +161,7 @@
   reg        dsp_resend;
   reg        coef_ack_seen;
   reg        coef_refused_seen;
+  reg        bus_error;
 
   wire       mod_config_ack_sync;
   wire       dsp_config_ack_sync;
@@ -355,7 +356,7 @@
     if (select_cancel)
       read_value = {24'd0, step, 3'd0, freeze};
     if (select_status)
-      read_value = {30'd0, dsp_in_reset, mod_in_reset};
+      read_value = {29'd0, bus_error, dsp_in_reset, mod_in_reset};
     if (select_tap)
       read_value = {{8{tap_selected[23]}}, tap_selected};
   end
@@ -445,6 +446,24 @@
     end
   end
 
+  // STATUS BUS_ERROR (release 2.1). The set is ahb_hresp's own D term, so
+  // the flag is set on the edge on which ahb_hresp rises. The clear is the
+  // OKAY edge of an accepted word write to STATUS, and the set wins.
+  wire bus_error_set;
+  wire bus_error_clear;
+
+  assign bus_error_set   = fail | (state == ERROR_FIRST);
+  assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];
+
+  always @(posedge clk) begin
+    if (!hresetn)
+      bus_error <= 1'b0;
+    else if (bus_error_set)
+      bus_error <= 1'b1;
+    else if (bus_error_clear)
+      bus_error <= 1'b0;
+  end
+
   // Load only for a read that ends OKAY. Writes, ERROR responses and the
   // edge that samples hresetn low leave the last read value on the bus.
   always @(posedge clk) begin
