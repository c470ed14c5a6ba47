diff --git a/rtl/dfe_ahb_regs.v b/rtl/dfe_ahb_regs.v
index b6e90a4..2fc4471 100644
--- a/rtl/dfe_ahb_regs.v
+++ b/rtl/dfe_ahb_regs.v
@@ -33,7 +33,7 @@ module dfe_ahb_regs #(
   output wire                      tap_ack,
 
   output reg                       dsp_config_req,
-  output reg  [2:0]                dsp_config_word,
+  output reg  [3:0]                dsp_config_word,
   input  wire                      dsp_config_ack,
   output reg                       coef_req,
   output reg  [35:0]               coef_word,
@@ -154,6 +154,7 @@ module dfe_ahb_regs #(
 
   reg        hold;
   reg  [1:0] decim;
+  reg        iq_swap;
   reg        freeze;
   reg  [3:0] step;
   reg        mod_resend;
@@ -214,6 +215,15 @@ module dfe_ahb_regs #(
     end
   end
 
+  // CTRL IQ_SWAP (release 1.1): no rule refuses it, so it follows every
+  // CTRL write that ends OKAY
+  always @(posedge clk) begin
+    if (!hresetn)
+      iq_swap <= 1'b0;
+    else if (ctrl_go)
+      iq_swap <= write_data[3];
+  end
+
   // Resend after hresetn and after each fast reset
   always @(posedge clk) begin
     if (!hresetn)
@@ -241,7 +251,7 @@ module dfe_ahb_regs #(
 
   always @(posedge clk) begin
     if (dsp_send)
-      dsp_config_word <= ctrl_go ? write_data[2:0] : {decim, hold};
+      dsp_config_word <= ctrl_go ? write_data[3:0] : {iq_swap, decim, hold};
   end
 
   always @(posedge clk) begin
@@ -341,7 +351,7 @@ module dfe_ahb_regs #(
     if (select_id)
       read_value = ID_VALUE;
     if (select_ctrl)
-      read_value = {29'd0, decim, hold};
+      read_value = {28'd0, iq_swap, decim, hold};
     if (select_cancel)
       read_value = {24'd0, step, 3'd0, freeze};
     if (select_status)
diff --git a/rtl/dfe_channel_filter.v b/rtl/dfe_channel_filter.v
index 1327989..74267ea 100644
--- a/rtl/dfe_channel_filter.v
+++ b/rtl/dfe_channel_filter.v
@@ -12,6 +12,7 @@ module dfe_channel_filter (
     input  wire        fifo_flush,
     input  wire        cfg_hold,
     input  wire [1:0]  cfg_decim,
+    input  wire        cfg_iq_swap,
     output reg         held,
     input  wire        coef_write,
     input  wire [7:0]  coef_addr,
@@ -362,10 +363,16 @@ module dfe_channel_filter (
     wire fits_i = &total_i[35:26] | ~|total_i[35:26];
     wire fits_q = &total_q[35:26] | ~|total_q[35:26];
 
+    wire [15:0] result_i = fits_i ? total_i[26:11] : {total_i[35], {15{~total_i[35]}}};
+    wire [15:0] result_q = fits_q ? total_q[26:11] : {total_q[35], {15{~total_q[35]}}};
+
+    // CTRL IQ_SWAP (release 1.1) selects the parts only on a load, so each
+    // register holds its own value between loads. The registers see the old
+    // cfg_iq_swap on the edge that applies a new one.
     always @(posedge clk) begin
         if (total_valid) begin
-            out_i <= fits_i ? total_i[26:11] : {total_i[35], {15{~total_i[35]}}};
-            out_q <= fits_q ? total_q[26:11] : {total_q[35], {15{~total_q[35]}}};
+            out_i <= cfg_iq_swap ? result_q : result_i;
+            out_q <= cfg_iq_swap ? result_i : result_q;
         end
     end
 
diff --git a/rtl/dfe_dsp_config.v b/rtl/dfe_dsp_config.v
index 0269ef9..7aca2b8 100644
--- a/rtl/dfe_dsp_config.v
+++ b/rtl/dfe_dsp_config.v
@@ -9,10 +9,11 @@ module dfe_dsp_config (
   input  wire        scan_en,
 
   input  wire        config_req,
-  input  wire [2:0]  config_word,
+  input  wire [3:0]  config_word,
   output wire        config_ack,
   output reg         cfg_hold,
   output reg  [1:0]  cfg_decim,
+  output reg         cfg_iq_swap,
 
   input  wire        coef_req,
   input  wire [35:0] coef_word,
@@ -58,6 +59,14 @@ module dfe_dsp_config (
     end
   end
 
+  // CTRL IQ_SWAP (release 1.1), applied on the same edge as HOLD and DECIM
+  always @(posedge clk) begin
+    if (host_reset)
+      cfg_iq_swap <= 1'b0;
+    else if (config_capture)
+      cfg_iq_swap <= config_word[3];
+  end
+
   // ==========================================================================
   // Coefficient write
   // ==========================================================================
diff --git a/rtl/monal_dfe.v b/rtl/monal_dfe.v
index ab513aa..3a74211 100644
--- a/rtl/monal_dfe.v
+++ b/rtl/monal_dfe.v
@@ -146,6 +146,7 @@ module monal_dfe #(
 
   wire        cfg_hold;
   wire [1:0]  cfg_decim;
+  wire        cfg_iq_swap;
   wire        held;
   wire        coef_write;
   wire [7:0]  coef_addr;
@@ -161,6 +162,7 @@ module monal_dfe #(
     .fifo_flush (fifo_flush),
     .cfg_hold   (cfg_hold),
     .cfg_decim  (cfg_decim),
+    .cfg_iq_swap(cfg_iq_swap),
     .held       (held),
     .coef_write (coef_write),
     .coef_addr  (coef_addr),
@@ -181,7 +183,7 @@ module monal_dfe #(
   wire [CANCEL_TAPS*48-1:0] tap_word;
   wire                      tap_ack;
   wire                      dsp_config_req;
-  wire [2:0]                dsp_config_word;
+  wire [3:0]                dsp_config_word;
   wire                      dsp_config_ack;
   wire                      coef_req;
   wire [35:0]               coef_word;
@@ -252,6 +254,7 @@ module monal_dfe #(
     .config_ack   (dsp_config_ack),
     .cfg_hold     (cfg_hold),
     .cfg_decim    (cfg_decim),
+    .cfg_iq_swap  (cfg_iq_swap),
     .coef_req     (coef_req),
     .coef_word    (coef_word),
     .coef_ack     (coef_ack),
