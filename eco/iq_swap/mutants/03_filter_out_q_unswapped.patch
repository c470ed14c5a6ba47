out_q ignores IQ_SWAP, so a swapped sample is half swapped.

--- a/rtl/dfe_channel_filter.v
+++ b/rtl/dfe_channel_filter.v
@@ -372,7 +372,7 @@
     always @(posedge clk) begin
         if (total_valid) begin
             out_i <= cfg_iq_swap ? result_q : result_i;
-            out_q <= cfg_iq_swap ? result_i : result_q;
+            out_q <= result_q;
         end
     end
 
