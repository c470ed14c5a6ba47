Both output selects are inverted, so IQ_SWAP 0 swaps and 1 does not.

--- a/rtl/dfe_channel_filter.v
+++ b/rtl/dfe_channel_filter.v
@@ -371,8 +371,8 @@
     // cfg_iq_swap on the edge that applies a new one.
     always @(posedge clk) begin
         if (total_valid) begin
-            out_i <= cfg_iq_swap ? result_q : result_i;
-            out_q <= cfg_iq_swap ? result_i : result_q;
+            out_i <= cfg_iq_swap ? result_i : result_q;
+            out_q <= cfg_iq_swap ? result_q : result_i;
         end
     end
 
