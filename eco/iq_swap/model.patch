diff --git a/model/dfe_model_channel.py b/model/dfe_model_channel.py
index e3a4f8a..67920e5 100644
--- a/model/dfe_model_channel.py
+++ b/model/dfe_model_channel.py
@@ -107,7 +107,7 @@ def design_coefficients(decim):
 # Bit-exact filter
 # ----------------------------------------------------------------------------
 
-def channel_filter(samples, coefs, decim):
+def channel_filter(samples, coefs, decim, iq_swap=False):
     if not samples:
         return []
     taps = TAPS_PER_DECIMATION * decim
@@ -128,7 +128,8 @@ def channel_filter(samples, coefs, decim):
     for index in range(0, len(samples), decim):
         out_i = saturate((int(sum_i[index]) + half) >> OUTPUT_SHIFT, OUTPUT_BITS)
         out_q = saturate((int(sum_q[index]) + half) >> OUTPUT_SHIFT, OUTPUT_BITS)
-        outputs.append((out_i, out_q))
+        # CTRL IQ_SWAP (release 1.1) exchanges the two output parts
+        outputs.append((out_q, out_i) if iq_swap else (out_i, out_q))
     return outputs
 
 
diff --git a/model/monal_model.py b/model/monal_model.py
index 4e0b593..d431aa5 100644
--- a/model/monal_model.py
+++ b/model/monal_model.py
@@ -7,6 +7,7 @@ fifo_word(i, q)                                  -> 28-bit FIFO word {i[13:0], q
 fifo_sample(word)                                -> (i, q) as signed 14-bit integers
 mod_words(pairs, freeze, step, taps)             -> FIFO words in write order, from a release of rst_mod_n
 chain(pairs, decimation, first, ...)             -> 16-bit (i, q) outputs of the channel filter
+                                                    (iq_swap=True: (q, i), CTRL IQ_SWAP of release 1.1)
 
 The clk_mod path is model/dfe_model_mod.py and the channel filter is
 model/dfe_model_channel.py. "first" is the index, in write order, of the
@@ -38,7 +39,7 @@ def mod_words(pairs, freeze=None, step=8, taps=2):
     return [fifo_word(i, q) for i, q in zip(result["hb2_i"], result["hb2_q"])]
 
 
-def chain(pairs, decimation, first=0, coefficients=None, freeze=None, step=8, taps=2):
+def chain(pairs, decimation, first=0, coefficients=None, freeze=None, step=8, taps=2, iq_swap=False):
     import dfe_model_channel as channel
 
     if decimation not in DECIMATIONS:
@@ -47,7 +48,7 @@ def chain(pairs, decimation, first=0, coefficients=None, freeze=None, step=8, ta
         coefficients = channel.design_coefficients(decimation)
     words = mod_words(pairs, freeze, step, taps)[first:]
     samples = [fifo_sample(word) for word in words]
-    return channel.channel_filter(samples, coefficients, decimation)
+    return channel.channel_filter(samples, coefficients, decimation, iq_swap)
 
 
 def main():
