A change of IQ_SWAP stops the engines for one cycle, which restarts them.

--- a/rtl/dfe_channel_filter.v
+++ b/rtl/dfe_channel_filter.v
@@ -36,6 +36,7 @@
     // ------------------------------------------------------------------------
 
     reg active;
+    reg swap_seen;
     reg decim_4;
     reg decim_8;
 
@@ -45,7 +46,8 @@
             active <= 1'b0;
         end else begin
             held <= cfg_hold;
-            active <= ~cfg_hold & ~fifo_flush;
+            swap_seen <= cfg_iq_swap;
+            active <= ~cfg_hold & ~fifo_flush & (swap_seen == cfg_iq_swap);
         end
     end
 
