The select at the D pins is IQ_SWAP alone, without the load strobe, so the buses swap on every edge between strobes.

--- a/rtl/dfe_channel_filter.v
+++ b/rtl/dfe_channel_filter.v
@@ -370,10 +370,8 @@
     // register holds its own value between loads. The registers see the old
     // cfg_iq_swap on the edge that applies a new one.
     always @(posedge clk) begin
-        if (total_valid) begin
-            out_i <= cfg_iq_swap ? result_q : result_i;
-            out_q <= cfg_iq_swap ? result_i : result_q;
-        end
+        out_i <= cfg_iq_swap ? (total_valid ? result_q : out_q) : (total_valid ? result_i : out_i);
+        out_q <= cfg_iq_swap ? (total_valid ? result_i : out_i) : (total_valid ? result_q : out_q);
     end
 
 endmodule
