diff --git a/design.json b/design.json
index fb6dd5a..5eb6400 100644
--- a/design.json
+++ b/design.json
@@ -84,7 +84,9 @@
       "+test=back_to_back +seed=1",
       "+test=back_to_back +seed=2",
       "+test=backlog",
-      "+test=scan_capture"
+      "+test=scan_capture",
+      "+test=iq_swap",
+      "+test=iq_swap_resets"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/ahb_master.svh b/tb/ahb_master.svh
index 4168b4a..a5db176 100644
--- a/tb/ahb_master.svh
+++ b/tb/ahb_master.svh
@@ -46,6 +46,7 @@
   int          xfer_waits        [MAX_TRANSFERS];
   int          xfer_address_edge [MAX_TRANSFERS];
   int          xfer_end_edge     [MAX_TRANSFERS];
+  int          xfer_swap_id      [MAX_TRANSFERS];
   int          xfer_count;
   int          xfer_in_data_phase;
 
@@ -109,6 +110,7 @@
     xfer_resp[xfer_count]    = -1;
     xfer_rdata[xfer_count]   = 32'd0;
     xfer_waits[xfer_count]   = 0;
+    xfer_swap_id[xfer_count] = 0;
     wait_range(addr, write, xfer_wait_min[xfer_count], xfer_wait_max[xfer_count]);
     xfer_count = xfer_count + 1;
   endfunction
@@ -140,9 +142,12 @@
     bit          ready;
     bit          response;
     logic [31:0] read_data;
+    real         edge_time;
+    real         previous_edge_time;
     issue = 0;
     active = -1;
     ahb_abandon = 1'b0;
+    edge_time = $realtime;
 
     while ((issue < xfer_count || active >= 0) && !ahb_abandon) begin
       // Address and data phase
@@ -161,6 +166,8 @@
       ahb_hwdata = active >= 0 ? xfer_wdata[active] : random_next();
 
       bus_edge();
+      previous_edge_time = edge_time;
+      edge_time = $realtime;
       ready = ahb_hreadyout;
       response = ahb_hresp;
       read_data = ahb_hrdata;
@@ -181,6 +188,11 @@
         xfer_rdata[active] = read_data;
         xfer_end_edge[active] = epoch_edge;
 
+        // A CTRL write that ends OKAY was sent on the edge that started its
+        // OKAY cycle, and IQ_SWAP crosses with it
+        if (!response && xfer_write[active] && xfer_size[active] == 3'd2 && xfer_addr[active][11:2] == 10'd1)
+          xfer_swap_id[active] = swap_change(previous_edge_time, xfer_wdata[active][3]);
+
         // A fast-domain access refused for a reset waits only the three
         // cycles that every such access waits
         if (response && xfer_wait_min[active] > 3)
diff --git a/tb/output_checker.svh b/tb/output_checker.svh
index fd9cb77..08a7853 100644
--- a/tb/output_checker.svh
+++ b/tb/output_checker.svh
@@ -10,6 +10,10 @@
   localparam int CHECK_SEARCH  = 1;
   localparam int CHECK_LOCKED  = 2;
 
+  // A FIFO word arrives every 3.5 clk_dsp cycles, and a strobe may come this
+  // many cycles later than the D words of its output
+  localparam int CADENCE_SLACK = 3;
+
   // --------------------------------------------------------------------------
   // Bench copy of the coefficient banks and decimation
   // --------------------------------------------------------------------------
@@ -44,6 +48,40 @@
   int     stamped_outputs;
   bit     stamping;
 
+  // IQ_SWAP in force, and the changes still inside their crossing window
+  localparam int EDGE_RING     = 64;
+  localparam int SWAP_QUEUE    = 8;
+  localparam int SWAP_RECORDS  = 1024;
+  localparam int TAKE_STRAIGHT = 1;
+  localparam int TAKE_SWAPPED  = 2;
+
+  real    dsp_edge_time [EDGE_RING];
+  bit     swap_setting;
+  int     swap_setting_id;
+  int     swap_queued;
+  bit     swap_value [SWAP_QUEUE];
+  longint swap_edge_one [SWAP_QUEUE];
+  bit     swap_coincident [SWAP_QUEUE];
+  int     swap_id [SWAP_QUEUE];
+  int     swap_next_id;
+  longint swap_retired_edge_one;
+  bit     swap_retired_change;
+
+  // Samples judged near each change, and samples judged surely with each
+  // change's value before the next one
+  int     swap_near_old;
+  int     swap_near_new;
+  int     swap_settled [SWAP_RECORDS];
+
+  // Bus checks between strobes and on the strobe cadence
+  bit          steady_check_on;
+  bit          steady_known;
+  logic [15:0] steady_i;
+  logic [15:0] steady_q;
+  int          cadence_limit;
+  longint      cadence_last;
+  int          cadence_longest;
+
   initial begin
     check_state = CHECK_OFF;
     check_phase = 0;
@@ -61,6 +99,25 @@
     last_stamp = 0;
     stamped_outputs = 0;
     stamping = 1'b0;
+    swap_setting = 1'b0;
+    swap_setting_id = 0;
+    swap_queued = 0;
+    swap_next_id = 1;
+    swap_retired_edge_one = 0;
+    swap_retired_change = 1'b0;
+    swap_near_old = 0;
+    swap_near_new = 0;
+    for (int n = 0; n < SWAP_RECORDS; n++)
+      swap_settled[n] = 0;
+    for (int n = 0; n < EDGE_RING; n++)
+      dsp_edge_time[n] = -1.0;
+    steady_check_on = 1'b0;
+    steady_known = 1'b0;
+    steady_i = 16'd0;
+    steady_q = 16'd0;
+    cadence_limit = 0;
+    cadence_last = -1;
+    cadence_longest = 0;
     decimation = 4;
     for (int n = 0; n < MAX_TAPS; n++) begin
       coef_re[n] = 0;
@@ -165,6 +222,122 @@
     check_stopping = 1'b1;
   endfunction
 
+  // --------------------------------------------------------------------------
+  // IQ_SWAP windows
+  // --------------------------------------------------------------------------
+
+  // A CTRL word sent on the hclk edge at start_time (or the hresetn default
+  // from that time) gives the sample loaded on clk_dsp edge k after it the old
+  // setting for k <= 3, either for k = 4 and the new one from k = 5. A clk_dsp
+  // edge at exactly start_time may act as edge 1, so it widens the window by
+  // one edge on the early side.
+  function automatic int swap_change(real start_time, bit value);
+    longint first;
+    bit     coincident;
+    int     id;
+    first = dsp_cycle + 1;
+    coincident = 1'b0;
+    for (longint n = dsp_cycle; n > 0 && n > dsp_cycle - EDGE_RING; n--) begin
+      if (dsp_edge_time[n % EDGE_RING] > start_time) begin
+        first = n;
+      end
+      else begin
+        coincident = dsp_edge_time[n % EDGE_RING] == start_time;
+        break;
+      end
+    end
+
+    // Without clk_dsp edges (scan) nothing is judged, so the oldest goes
+    if (swap_queued == SWAP_QUEUE)
+      swap_retire(swap_edge_one[0] + 4);
+
+    id = swap_next_id;
+    swap_next_id = swap_next_id % (SWAP_RECORDS - 1) + 1;
+    swap_settled[id] = 0;
+    swap_value[swap_queued] = value;
+    swap_edge_one[swap_queued] = first;
+    swap_coincident[swap_queued] = coincident;
+    swap_id[swap_queued] = id;
+    swap_queued = swap_queued + 1;
+    return id;
+  endfunction
+
+  // Changes whose window ends before the given load edge are in force
+  function automatic void swap_retire(longint load_edge);
+    while (swap_queued > 0 && load_edge >= swap_edge_one[0] + 4) begin
+      swap_retired_change = swap_value[0] != swap_setting;
+      swap_retired_edge_one = swap_edge_one[0];
+      swap_setting = swap_value[0];
+      swap_setting_id = swap_id[0];
+      for (int n = 1; n < swap_queued; n++) begin
+        swap_value[n - 1] = swap_value[n];
+        swap_edge_one[n - 1] = swap_edge_one[n];
+        swap_coincident[n - 1] = swap_coincident[n];
+        swap_id[n - 1] = swap_id[n];
+      end
+      swap_queued = swap_queued - 1;
+    end
+  endfunction
+
+  // Settings that a sample loaded on the given edge may have
+  function automatic int swap_take(longint load_edge);
+    int  take;
+    int  edge_number;
+    bit  sure;
+    take = swap_setting ? TAKE_SWAPPED : TAKE_STRAIGHT;
+    sure = 1'b1;
+    if (swap_queued > 0 && swap_value[0] != swap_setting) begin
+      edge_number = int'(load_edge - swap_edge_one[0]) + 1 + swap_coincident[0];
+      if (edge_number >= 4) begin
+        take = TAKE_STRAIGHT | TAKE_SWAPPED;
+        sure = 1'b0;
+      end
+      else if (edge_number >= 2) begin
+        swap_near_old = swap_near_old + 1;
+      end
+    end
+    if (swap_retired_change && load_edge - swap_retired_edge_one + 1 inside {[5:6]})
+      swap_near_new = swap_near_new + 1;
+    if (sure)
+      swap_settled[swap_setting_id] = swap_settled[swap_setting_id] + 1;
+    return take;
+  endfunction
+
+  function automatic bit output_matches(int take, logic [15:0] want_i, logic [15:0] want_q,
+                                        logic [15:0] seen_i, logic [15:0] seen_q);
+    if ((take & TAKE_STRAIGHT) != 0 && seen_i == want_i && seen_q == want_q)
+      return 1'b1;
+    return (take & TAKE_SWAPPED) != 0 && seen_i == want_q && seen_q == want_i;
+  endfunction
+
+  function automatic string take_name(int take);
+    if (take == TAKE_SWAPPED)
+      return "swapped";
+    if (take == TAKE_STRAIGHT)
+      return "straight";
+    return "either";
+  endfunction
+
+  function automatic string expected_text(int take, logic [15:0] want_i, logic [15:0] want_q);
+    string straight;
+    string swapped;
+    straight = $sformatf("(%0d, %0d)", $signed(want_i), $signed(want_q));
+    swapped = $sformatf("(%0d, %0d) swapped", $signed(want_q), $signed(want_i));
+    if (take == TAKE_SWAPPED)
+      return swapped;
+    if (take == TAKE_STRAIGHT)
+      return straight;
+    return {straight, " or ", swapped};
+  endfunction
+
+  // Strobe cadence and steady buses, for stretches in which the engines run
+  function automatic void output_watch(int decim);
+    steady_check_on = decim > 0;
+    steady_known = 1'b0;
+    cadence_limit = decim > 0 ? CADENCE_SLACK + 7 * decim / 2 : 0;
+    cadence_last = -1;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Output monitor
   // --------------------------------------------------------------------------
@@ -176,7 +349,9 @@
   task automatic check_output(logic [15:0] seen_i, logic [15:0] seen_q);
     logic [15:0] want_i;
     logic [15:0] want_q;
+    int          take;
     output_count = output_count + 1;
+    take = swap_take(dsp_cycle - 1);
 
     if (check_stopping && $realtime > check_stop_deadline) begin
       check_state = CHECK_OFF;
@@ -194,7 +369,7 @@
         kept = 0;
         for (int c = 0; c < candidate_count; c++) begin
           if (expected_output(candidate_phase[c], candidates[c], check_index, want_i, want_q) &&
-              want_i == seen_i && want_q == seen_q) begin
+              output_matches(take, want_i, want_q, seen_i, seen_q)) begin
             candidate_phase[kept] = candidate_phase[c];
             candidates[kept] = candidates[c];
             kept = kept + 1;
@@ -202,8 +377,8 @@
         end
         candidate_count = kept;
         if (kept == 0) begin
-          fail($sformatf("output %0d after release (%0d, %0d) matches no start in the window",
-                         check_index, $signed(seen_i), $signed(seen_q)));
+          fail($sformatf("output %0d after release (%0d, %0d) matches no start in the window (%s)",
+                         check_index, $signed(seen_i), $signed(seen_q), take_name(take)));
           check_state = CHECK_OFF;
         end
         else begin
@@ -223,10 +398,10 @@
           fail("output beyond the end of the expected stream");
           check_state = CHECK_OFF;
         end
-        else if (want_i != seen_i || want_q != seen_q) begin
-          fail($sformatf("output %0d from word %0d of %s: (%0d, %0d), expected (%0d, %0d)",
+        else if (!output_matches(take, want_i, want_q, seen_i, seen_q)) begin
+          fail($sformatf("output %0d from word %0d of %s: (%0d, %0d), expected %s",
                          check_index, check_start, stream_name, $signed(seen_i), $signed(seen_q),
-                         $signed(want_i), $signed(want_q)));
+                         expected_text(take, want_i, want_q)));
           check_index = check_index + 1;
         end
         else begin
@@ -241,6 +416,10 @@
 
   always @(posedge clk_dsp) begin
     dsp_cycle = dsp_cycle + 1;
+    dsp_edge_time[dsp_cycle % EDGE_RING] = $realtime;
+    swap_retire(dsp_cycle - 1);
+    if (output_check_on)
+      check_buses();
     if (output_check_on && out_valid === 1'b1) begin
       check_output(out_i, out_q);
       if (stamping) begin
@@ -251,3 +430,24 @@
       end
     end
   end
+
+  // Between strobes both buses keep the last sample, whatever IQ_SWAP does
+  task automatic check_buses();
+    if (out_valid === 1'b1) begin
+      if (cadence_limit > 0 && cadence_last >= 0) begin
+        if (dsp_cycle - cadence_last > cadence_longest)
+          cadence_longest = int'(dsp_cycle - cadence_last);
+        if (dsp_cycle - cadence_last > cadence_limit)
+          fail($sformatf("gap of %0d clk_dsp cycles between strobes, at most %0d expected",
+                         dsp_cycle - cadence_last, cadence_limit));
+      end
+      cadence_last = dsp_cycle;
+      steady_i = out_i;
+      steady_q = out_q;
+      steady_known = 1'b1;
+    end
+    else if (steady_check_on && steady_known && (out_i !== steady_i || out_q !== steady_q)) begin
+      fail_rule(5, $sformatf("outputs changed between strobes from (%0d, %0d) to (%0d, %0d)",
+                             $signed(steady_i), $signed(steady_q), $signed(out_i), $signed(out_q)));
+    end
+  endtask
diff --git a/tb/test_sequences.svh b/tb/test_sequences.svh
index ca3d839..826bc99 100644
--- a/tb/test_sequences.svh
+++ b/tb/test_sequences.svh
@@ -36,6 +36,10 @@
     return {29'd0, code[1:0], hold};
   endfunction
 
+  function automatic logic [31:0] ctrl_swap_word(bit hold, int code, bit swap);
+    return {28'd0, swap, code[1:0], hold};
+  endfunction
+
   function automatic logic [31:0] cancel_word(bit freeze, int step);
     return {24'd0, step[3:0], 3'd0, freeze};
   endfunction
@@ -59,7 +63,7 @@
   function automatic void apply_ctrl(logic [31:0] value);
     bit was_held;
     was_held = ctrl_shadow[0];
-    ctrl_shadow = {29'd0, value[2:0]};
+    ctrl_shadow = {28'd0, value[3:0]};
     if (was_held && !value[0]) begin
       decimation = 4 << value[2:1];
       filter_running = 1'b1;
@@ -106,6 +110,12 @@
     run_and_apply();
   endtask
 
+  task automatic write_ctrl_swap(bit hold, int code, bit swap, int expect_resp = RESP_OKAY);
+    xfer_clear();
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(hold, code, swap), expect_resp);
+    run_and_apply();
+  endtask
+
   task automatic write_cancel(bit freeze, int step, int expect_resp = RESP_OKAY);
     xfer_clear();
     xfer_add(ADDR_CANCEL, 1'b1, cancel_word(freeze, step), expect_resp);
@@ -235,6 +245,7 @@
     #(AHB_SKEW);
     hresetn = level;
     if (!level) begin
+      void'(swap_change($realtime, 1'b0));
       ctrl_shadow = CTRL_RESET;
       cancel_shadow = CANCEL_RESET;
       if (filter_running)
@@ -907,18 +918,19 @@
     xfer_set_size(3'd0);
     run_and_apply();
 
-    // CTRL fields, DECIM 3 and the unlisted bits
+    // CTRL fields, DECIM 3 and the unlisted bits. From release 1.1 bit 3 is
+    // IQ_SWAP, so it reads back.
     xfer_clear();
     xfer_add(ADDR_CTRL, 1'b1, 32'hFFFF_FFF9, RESP_OKAY);
-    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
     xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 3), RESP_ERROR);
-    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
     xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
     xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 2), RESP_OKAY);
     xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
     xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 1), RESP_OKAY);
     xfer_add(ADDR_CTRL, 1'b1, 32'hFFFF_FFF8 | ctrl_word(1'b1, 0), RESP_OKAY);
-    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
     xfer_add(ADDR_COEF + 12'h100, 1'b0, 32'd0, RESP_OKAY);
     run_and_apply();
 
@@ -939,7 +951,7 @@
     xfer_set_trans(TRANS_BUSY, 1'b1);
     xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
     xfer_set_trans(TRANS_NONSEQ, 1'b0);
-    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
     xfer_set_trans(TRANS_SEQ, 1'b1);
     xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
     xfer_set_trans(TRANS_SEQ, 1'b1);
@@ -1004,6 +1016,177 @@
     finish(70);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: IQ_SWAP
+  // --------------------------------------------------------------------------
+
+  task automatic wait_strobe();
+    do
+      @(posedge clk_dsp);
+    while (out_valid !== 1'b1);
+  endtask
+
+  // Each write starts 1 to 6 hclk cycles after a strobe, one cycle later
+  // than the one before, so that over the run samples are loaded on every
+  // edge of the crossing window
+  task automatic swap_toggles(int count);
+    for (int n = 0; n < count; n++) begin
+      logic [31:0] value;
+      value = ctrl_swap_word(1'b0, ctrl_shadow[2:1], !ctrl_shadow[3]);
+      wait_strobe();
+      ahb_idle(1 + n % 6);
+      xfer_clear();
+      xfer_add(ADDR_CTRL, 1'b1, value, RESP_OKAY);
+      xfer_add(ADDR_CTRL, 1'b0, value, RESP_OKAY);
+      run_and_apply();
+      wait_exact(2);
+    end
+  endtask
+
+  task automatic test_iq_swap();
+    int between;
+
+    load_stream("tone", "s8", 1'b0);
+    start_up();
+    start_epoch("tone", "s8", 1'b0);
+    prepare_random_coefs(0, 191);
+    write_coefs(0, 191);
+
+    // IQ_SWAP 0 gives the release 1.0.1 stream
+    write_ctrl_swap(1'b0, 0, 1'b0);
+    wait_exact(2);
+    output_watch(4);
+    wait_exact(12);
+
+    // IQ_SWAP alone, in mid-stream at decimation 4
+    swap_toggles(24);
+    $display("IQ_SWAP toggles: %0d samples on edges 2 and 3, %0d on edges 5 and 6, longest strobe gap %0d",
+             swap_near_old, swap_near_new, cadence_longest);
+    if (swap_near_old == 0 || swap_near_new == 0)
+      fail("the toggles left edges 2 and 3 or edges 5 and 6 of the window without a sample");
+
+    // A DECIM change while running is refused, IQ_SWAP with it
+    xfer_clear();
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 1, !ctrl_shadow[3]), RESP_ERROR);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 3, !ctrl_shadow[3]), RESP_ERROR);
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b1, 2, !ctrl_shadow[3]), RESP_ERROR);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
+    run_and_apply();
+    wait_exact(6);
+
+    // Back-to-back IQ_SWAP writes while running. Odd pairs change the
+    // setting and back, even pairs write the old value first.
+    between = 0;
+    for (int n = 0; n < 8; n++) begin
+      bit swap;
+      swap = ctrl_shadow[3];
+      wait_strobe();
+      ahb_idle(1 + n % 5);
+      xfer_clear();
+      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, n % 2 ? !swap : swap), RESP_OKAY);
+      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, n % 2 ? swap : !swap), RESP_OKAY);
+      xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b0, 0, n % 2 ? swap : !swap), RESP_OKAY);
+      run_and_apply();
+      wait_exact(2);
+      if (n % 2)
+        between = between + swap_settled[xfer_swap_id[0]];
+    end
+    $display("IQ_SWAP back to back: %0d samples between the two settings", between);
+    if (between == 0)
+      fail("no sample showed the first of two back-to-back IQ_SWAP writes");
+
+    // Decimations 8, 16 and 4, released swapped. The hold keeps DECIM, and
+    // the release right behind it sets the next one.
+    for (int n = 0; n < 3; n++) begin
+      int code;
+      code = (n + 1) % 3;
+      output_watch(0);
+      xfer_clear();
+      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b1, ctrl_shadow[2:1], n != 1), RESP_OKAY);
+      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, code, 1'b1), RESP_OKAY);
+      xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b0, code, 1'b1), RESP_OKAY);
+      run_and_apply();
+      wait_exact(2);
+      output_watch(4 << code);
+      wait_exact(10);
+    end
+    read_registers();
+    finish(160);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run: IQ_SWAP through each reset
+  // --------------------------------------------------------------------------
+
+  localparam real SLOW_AHB_PERIOD = 10.0;
+
+  task automatic test_iq_swap_resets();
+    load_stream("tone", "s8", 1'b0);
+    start_up();
+    start_epoch("tone", "s8", 1'b0);
+    prepare_random_coefs(0, 47);
+    write_coefs(0, 47);
+
+    // rst_dsp_n alone after one CTRL write and after four: the clk_dsp copy
+    // and the resend keep IQ_SWAP, so the engines restart swapped. The
+    // second time hclk runs slow, so that the engines restart before the
+    // resend arrives and the first outputs show the clk_dsp copy alone.
+    write_ctrl_swap(1'b0, 0, 1'b1);
+    wait_exact(10);
+    for (int n = 0; n < 2; n++) begin
+      output_watch(0);
+      if (n == 1)
+        ahb_period = SLOW_AHB_PERIOD;
+      dsp_reset_in_traffic();
+      wait_exact(2);
+      ahb_period = 2.5;
+      output_watch(4);
+      wait_exact(16);
+
+      // Three more writes, the last two swapped
+      if (n == 0) begin
+        for (int m = 0; m < 3; m++) begin
+          write_ctrl_swap(1'b0, 0, m > 0);
+          wait_exact(2);
+        end
+      end
+    end
+
+    // hresetn in traffic, then a read in its first cycle: IQ_SWAP is back
+    // to 0, and a release of HOLD alone runs straight
+    output_watch(0);
+    pulse_ahb_reset(10);
+    hresetn = 1'b1;
+    xfer_clear();
+    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
+    xfer_add(ADDR_CANCEL, 1'b0, CANCEL_RESET, RESP_OKAY);
+    xfer_add(ADDR_STATUS, 1'b0, 32'd0, RESP_OKAY);
+    run_and_apply();
+    expect_held(11);
+    write_ctrl(1'b0, 0);
+    wait_exact(2);
+    output_watch(4);
+    wait_exact(12);
+
+    // Swapped and held, hresetn, and a swapped release in its first cycle
+    write_ctrl_swap(1'b0, 0, 1'b1);
+    wait_exact(4);
+    output_watch(0);
+    write_ctrl_swap(1'b1, 0, 1'b1);
+    pulse_ahb_reset(12);
+    hresetn = 1'b1;
+    xfer_clear();
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, 1'b1), RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b0, 0, 1'b1), RESP_OKAY);
+    run_and_apply();
+    wait_exact(2);
+    output_watch(4);
+    wait_exact(12);
+    read_registers();
+    finish(80);
+  endtask
+
   // --------------------------------------------------------------------------
   // End of a run
   // --------------------------------------------------------------------------
@@ -1030,32 +1213,94 @@
 
   localparam real WATCHDOG_NS = 40000.0;
 
-  task automatic run_test();
-    fork
-      begin
-        #(WATCHDOG_NS);
-        fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, WATCHDOG_NS));
-        $display("BENCH FAIL watchdog");
-        $finish;
-      end
-    join_none
+  // Each run is a process of its own. Verilator inlines every task into the
+  // process that calls it, and its build time grows much faster than the
+  // size of one process.
+  bit run_started = 1'b0;
 
+  initial begin
+    wait (run_started);
     if (test_name == "workload")
       test_workload();
-    else if (test_name == "coef")
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "coef")
       test_coef();
-    else if (test_name == "image")
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "image")
       test_image();
-    else if (test_name == "resets")
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "resets")
       test_resets();
-    else if (test_name == "coef_reset")
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "coef_reset")
       test_coef_reset();
-    else if (test_name == "back_to_back")
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "back_to_back")
       test_back_to_back();
-    else if (test_name == "backlog")
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "backlog")
       test_backlog();
-    else if (test_name == "scan_capture")
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "scan_capture")
       test_scan_capture();
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "iq_swap")
+      test_iq_swap();
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "iq_swap_resets")
+      test_iq_swap_resets();
+  end
+
+  function automatic bit run_known(string name);
+    case (name)
+      "workload", "coef", "image", "resets", "coef_reset", "back_to_back", "backlog", "scan_capture",
+      "iq_swap", "iq_swap_resets":
+        return 1'b1;
+      default:
+        return 1'b0;
+    endcase
+  endfunction
+
+  task automatic run_test();
+    fork
+      begin
+        #(WATCHDOG_NS);
+        fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, WATCHDOG_NS));
+        $display("BENCH FAIL watchdog");
+        $finish;
+      end
+    join_none
+
+    if (run_known(test_name)) begin
+      run_started = 1'b1;
+    end
     else begin
       fail($sformatf("no run named test=%s", test_name));
       $finish;
