diff --git a/tb/ahb_master.svh b/tb/ahb_master.svh
index a5db176..30f5f6c 100644
--- a/tb/ahb_master.svh
+++ b/tb/ahb_master.svh
@@ -47,16 +47,21 @@
   int          xfer_address_edge [MAX_TRANSFERS];
   int          xfer_end_edge     [MAX_TRANSFERS];
   int          xfer_swap_id      [MAX_TRANSFERS];
+  int          xfer_flag         [MAX_TRANSFERS];
   int          xfer_count;
   int          xfer_in_data_phase;
 
   // Set by a task that drops hresetn while the list runs
   bit          ahb_abandon;
 
+  // STATUS[2] BUS_ERROR as the responses seen so far give it
+  bit          bus_error_flag;
+
   initial begin
     xfer_count = 0;
     xfer_in_data_phase = -1;
     ahb_abandon = 1'b0;
+    bus_error_flag = 1'b0;
   end
 
   function automatic void xfer_clear();
@@ -111,6 +116,7 @@
     xfer_rdata[xfer_count]   = 32'd0;
     xfer_waits[xfer_count]   = 0;
     xfer_swap_id[xfer_count] = 0;
+    xfer_flag[xfer_count]    = -1;
     wait_range(addr, write, xfer_wait_min[xfer_count], xfer_wait_max[xfer_count]);
     xfer_count = xfer_count + 1;
   endfunction
@@ -130,6 +136,39 @@
     return response == RESP_ERROR ? "ERROR" : "OKAY";
   endfunction
 
+  function automatic bit is_status_word(int index);
+    return xfer_addr[index][11:2] == 10'd3 && xfer_size[index] == 3'd2;
+  endfunction
+
+  // A run may also state the BUS_ERROR value that a STATUS read must return
+  function automatic void xfer_expect_flag(bit value);
+    xfer_flag[xfer_count - 1] = value;
+  endfunction
+
+  // A STATUS read returns the flag that the transfers before it left, so
+  // it is judged before the flag follows this transfer's response. Bit 2
+  // is then left out of the caller's own comparison.
+  task automatic bus_error_response(int index, bit response, logic [31:0] read_data);
+    if (!response && !xfer_write[index] && is_status_word(index)) begin
+      if (read_data[2] !== bus_error_flag)
+        fail($sformatf("%s: BUS_ERROR %b, the responses seen give %b", access_name(index), read_data[2],
+                       bus_error_flag));
+      else if (xfer_flag[index] >= 0 && read_data[2] != xfer_flag[index][0])
+        fail($sformatf("%s: BUS_ERROR %b, the run expects %0d", access_name(index), read_data[2],
+                       xfer_flag[index]));
+      xfer_rmask[index][2] = 1'b0;
+    end
+    else if (xfer_flag[index] >= 0) begin
+      fail($sformatf("%s: %s, expected a STATUS read ending OKAY", access_name(index),
+                     response_name(response)));
+    end
+
+    if (response)
+      bus_error_flag = 1'b1;
+    else if (xfer_write[index] && is_status_word(index) && xfer_wdata[index][2])
+      bus_error_flag = 1'b0;
+  endtask
+
   // --------------------------------------------------------------------------
   // Pipelined transfer engine
   // --------------------------------------------------------------------------
@@ -139,6 +178,7 @@
   task automatic ahb_run();
     int          issue;
     int          active;
+    int          passed;
     bit          ready;
     bit          response;
     logic [31:0] read_data;
@@ -146,6 +186,7 @@
     real         previous_edge_time;
     issue = 0;
     active = -1;
+    passed = -1;
     ahb_abandon = 1'b0;
     edge_time = $realtime;
 
@@ -165,6 +206,10 @@
       end
       ahb_hwdata = active >= 0 ? xfer_wdata[active] : random_next();
 
+      // A write that this slave did not take still has its data on the bus
+      if (active < 0 && passed >= 0 && xfer_write[passed])
+        ahb_hwdata = xfer_wdata[passed];
+
       bus_edge();
       previous_edge_time = edge_time;
       edge_time = $realtime;
@@ -203,6 +248,8 @@
                     $sformatf("%s: %0d wait states, expected %0d to %0d", access_name(active),
                               xfer_waits[active], xfer_wait_min[active], xfer_wait_max[active]));
 
+        bus_error_response(active, response, read_data);
+
         if (xfer_expect[active] != RESP_ANY && xfer_expect[active] != xfer_resp[active])
           fail($sformatf("%s: %s, expected %s", access_name(active), response_name(xfer_resp[active]),
                          response_name(xfer_expect[active])));
@@ -214,11 +261,15 @@
       end
 
       // Address phase
+      passed = -1;
       if (ready && issue < xfer_count) begin
         if (xfer_select[issue] && xfer_trans[issue][1]) begin
           active = issue;
           xfer_address_edge[issue] = epoch_edge;
         end
+        else begin
+          passed = issue;
+        end
         issue = issue + 1;
       end
       xfer_in_data_phase = active;
diff --git a/tb/scan_capture.svh b/tb/scan_capture.svh
index 4bcc5da..4720790 100644
--- a/tb/scan_capture.svh
+++ b/tb/scan_capture.svh
@@ -173,7 +173,7 @@
       int          edges;
       value = xfer_rdata[n];
       edges = 2 * n;
-      if (value[31:2] != 0 || value[1 - domain_bit] != other_set)
+      if (value[31:3] != 0 || value[1 - domain_bit] != other_set)
         fail($sformatf("STATUS reads 0x%08h while %s is released in test mode", value,
                        dsp ? "rst_dsp_n" : "rst_mod_n"));
       if (n == 0 && !value[domain_bit])
diff --git a/tb/test_sequences.svh b/tb/test_sequences.svh
index e91b3de..9b83f77 100644
--- a/tb/test_sequences.svh
+++ b/tb/test_sequences.svh
@@ -135,7 +135,7 @@
     logic [31:0] value;
     for (int poll = 0; poll < 40; poll++) begin
       ahb_read(ADDR_STATUS, value);
-      if (value[31:2] != 0)
+      if (value[31:3] != 0)
         fail($sformatf("STATUS reads 0x%08h", value));
       if (value[1:0] == want)
         return;
@@ -243,17 +243,24 @@
   task automatic set_ahb_reset(bit level);
     @(posedge hclk);
     #(AHB_SKEW);
-    hresetn = level;
-    if (!level) begin
-      void'(swap_change($realtime, 1'b0));
-      ctrl_shadow = CTRL_RESET;
-      cancel_shadow = CANCEL_RESET;
-      if (filter_running)
-        check_stop(HOLD_STOP_NS);
-      filter_running = 1'b0;
-    end
+    if (level)
+      hresetn = 1'b1;
+    else
+      drop_ahb_reset();
   endtask
 
+  // In the drive slot after an edge
+  function automatic void drop_ahb_reset();
+    hresetn = 1'b0;
+    void'(swap_change($realtime, 1'b0));
+    ctrl_shadow = CTRL_RESET;
+    cancel_shadow = CANCEL_RESET;
+    bus_error_flag = 1'b0;
+    if (filter_running)
+      check_stop(HOLD_STOP_NS);
+    filter_running = 1'b0;
+  endfunction
+
   task automatic pulse_ahb_reset(int cycles);
     set_ahb_reset(1'b0);
     repeat (cycles - 1) @(posedge hclk);
@@ -1150,7 +1157,7 @@
   endtask
 
   // --------------------------------------------------------------------------
-  // Run: IQ_SWAP through each reset
+  // Run iq_swap, second part: IQ_SWAP through each reset
   // --------------------------------------------------------------------------
 
   localparam real SLOW_AHB_PERIOD = 10.0;
@@ -1221,19 +1228,511 @@
     finish(80);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: STATUS BUS_ERROR
+  // --------------------------------------------------------------------------
+
+  localparam logic [31:0] STATUS_CLEAR = 32'h0000_0004;
+
+  int flag_causes;
+
+  initial flag_causes = 0;
+
+  // A STATUS read whose BUS_ERROR the run states
+  function automatic void add_flag_read(bit value);
+    xfer_add_read(ADDR_STATUS, RESP_OKAY);
+    xfer_expect_flag(value);
+  endfunction
+
+  function automatic void add_flag_clear();
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    add_flag_read(1'b0);
+  endfunction
+
+  task automatic expect_flag(bit value);
+    xfer_clear();
+    add_flag_read(value);
+    run_and_apply();
+  endtask
+
+  // The flag cleared, one transfer that must end with ERROR, and a STATUS
+  // read right behind it
+  task automatic check_cause(logic [11:0] addr, bit write, logic [31:0] data, logic [2:0] size);
+    xfer_clear();
+    add_flag_clear();
+    xfer_add(addr, write, data, RESP_ERROR);
+    if (size != 3'd2)
+      xfer_set_size(size);
+    add_flag_read(1'b1);
+    run_and_apply();
+    flag_causes = flag_causes + 1;
+  endtask
+
+  // ahb_hrdata at the end of each transfer from first to last must still
+  // be the value of the read at index read
+  task automatic expect_read_data_held(int read, int first, int last);
+    for (int t = first; t <= last; t++) begin
+      if (xfer_rdata[t] !== xfer_rdata[read])
+        fail($sformatf("%s ended %s with HRDATA 0x%08h, the read before it returned 0x%08h", access_name(t),
+                       response_name(xfer_resp[t]), xfer_rdata[t], xfer_rdata[read]));
+    end
+  endtask
+
+  // Cycles at STATUS that are no transfer of this slave, with a write of
+  // 0x4 on the bus, through which ahb_hrdata must hold
+  task automatic status_bus_cycles(logic [1:0] trans, bit select, int cycles);
+    logic [31:0] held;
+    held = ahb_hrdata;
+    ahb_hsel   = select;
+    ahb_haddr  = ADDR_STATUS;
+    ahb_htrans = trans;
+    ahb_hwrite = 1'b1;
+    ahb_hsize  = 3'd2;
+    ahb_hwdata = STATUS_CLEAR;
+    repeat (cycles) begin
+      bus_edge();
+      if (ahb_hrdata !== held)
+        fail($sformatf("HRDATA changed from 0x%08h to 0x%08h in a cycle at 0x00C with HTRANS %b and HSEL %b",
+                       held, ahb_hrdata, trans, select));
+    end
+    #(AHB_SKEW);
+    ahb_hsel   = 1'b0;
+    ahb_htrans = TRANS_IDLE;
+    ahb_hwrite = 1'b0;
+  endtask
+
+  // Writes of 0x4 that are not an accepted word write to STATUS, each with
+  // the flag set, clear nothing
+  task automatic check_clear_qualifiers();
+    logic [11:0] unmapped;
+    unmapped = ADDR_TAP + 12'(8 * CANCEL_TAPS);
+
+    // Other registers, a STATUS write whose data has bit 2 low right behind
+    // one with it high, and a STATUS read with bit 2 high on HWDATA
+    xfer_clear();
+    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_ERROR);
+    xfer_set_size(3'd0);
+    xfer_add(ADDR_ID, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    add_flag_read(1'b1);
+    xfer_add(unmapped, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
+    xfer_add(12'hFFC, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
+    xfer_add(ADDR_CANCEL, 1'b1, cancel_shadow | STATUS_CLEAR, RESP_OKAY);
+    xfer_add(ADDR_COEF + 12'h00C, 1'b1, coef_word(4, 4), RESP_OKAY);
+    xfer_add(ADDR_TAP + 12'h004, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
+    add_flag_read(1'b1);
+    xfer_add(ADDR_ID, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
+    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFB, RESP_OKAY);
+    add_flag_read(1'b1);
+    xfer_add(ADDR_STATUS, 1'b1, 32'h0000_0003, RESP_OKAY);
+    xfer_add(ADDR_STATUS, 1'b1, 32'd0, RESP_OKAY);
+    add_flag_read(1'b1);
+    xfer_wdata[xfer_count - 1] = 32'hFFFF_FFFF;
+    add_flag_read(1'b1);
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 0), RESP_OKAY);
+    add_flag_read(1'b1);
+    run_and_apply();
+
+    // A STATUS read that returns bit 2 low, an ERROR that sets the flag,
+    // and then idle, busy and unselected cycles at 0x00C with 0x4 on
+    // HWDATA. The flag stays set and ahb_hrdata keeps the read's value.
+    xfer_clear();
+    add_flag_clear();
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
+    xfer_set_size(3'd0);
+    run_and_apply();
+    expect_read_data_held(1, 2, 2);
+    status_bus_cycles(TRANS_IDLE, 1'b1, 6);
+    status_bus_cycles(TRANS_BUSY, 1'b1, 3);
+    status_bus_cycles(TRANS_NONSEQ, 1'b0, 6);
+    status_bus_cycles(TRANS_SEQ, 1'b0, 3);
+    status_bus_cycles(TRANS_IDLE, 1'b0, 3);
+
+    // The same through the transfer engine, each entry followed by its data
+    xfer_clear();
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    xfer_set_trans(TRANS_NONSEQ, 1'b0);
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    xfer_set_trans(TRANS_IDLE, 1'b1);
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    xfer_set_trans(TRANS_BUSY, 1'b1);
+    add_flag_read(1'b1);
+    run_and_apply();
+  endtask
+
+  // A COEF write (clk_dsp) or a TAP read (clk_mod) whose port reset falls
+  // the given number of hclk cycles into its data phase
+  task automatic reset_while_waiting(bit dsp, logic [11:0] addr, logic [31:0] data, int delay);
+    xfer_clear();
+    add_flag_clear();
+    if (dsp)
+      xfer_add(addr, 1'b1, data, RESP_ERROR);
+    else
+      xfer_add_read(addr, RESP_ERROR);
+    xfer_cut[xfer_count - 1] = 1'b1;
+    add_flag_read(1'b1);
+    fork
+      ahb_run();
+      begin
+        wait (xfer_in_data_phase == 2);
+        repeat (delay) @(posedge hclk);
+        if (dsp)
+          set_dsp_reset(1'b0);
+        else
+          set_mod_reset(1'b0);
+      end
+    join
+    flag_causes = flag_causes + 1;
+  endtask
+
+  task automatic test_bus_error();
+    logic [11:0] unmapped;
+    unmapped = ADDR_TAP + 12'(8 * CANCEL_TAPS);
+
+    load_stream("tone", "s8", 1'b0);
+    start_up();
+
+    // Start-up read CANCEL with clk_mod in reset. A write with bit 2 low
+    // keeps the flag, one with it high clears it on its OKAY edge.
+    xfer_clear();
+    add_flag_read(1'b1);
+    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFB, RESP_OKAY);
+    add_flag_read(1'b1);
+    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
+    add_flag_read(1'b0);
+    add_flag_read(1'b0);
+    xfer_add(ADDR_STATUS, 1'b1, 32'd0, RESP_OKAY);
+    add_flag_read(1'b0);
+    run_and_apply();
+
+    // clk_mod in reset: CANCEL and both TAP words
+    check_cause(ADDR_CANCEL, 1'b0, CANCEL_RESET, 3'd2);
+    check_cause(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 4), 3'd2);
+    check_cause(ADDR_TAP, 1'b0, 32'd0, 3'd2);
+    check_cause(ADDR_TAP + 12'h00C, 1'b1, 32'd4, 3'd2);
+
+    // Both domains running from here: wrong sizes on every kind of address
+    start_epoch("tone", "s8", 1'b0);
+    check_cause(ADDR_ID, 1'b0, 32'd0, 3'd0);
+    check_cause(ADDR_ID, 1'b1, STATUS_CLEAR, 3'd1);
+    check_cause(ADDR_CTRL, 1'b0, 32'd0, 3'd3);
+    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), 3'd0);
+    check_cause(ADDR_CANCEL, 1'b0, 32'd0, 3'd1);
+    check_cause(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 4), 3'd4);
+    check_cause(ADDR_STATUS, 1'b0, 32'd0, 3'd0);
+    check_cause(ADDR_STATUS, 1'b1, STATUS_CLEAR, 3'd1);
+    check_cause(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, 3'd7);
+    check_cause(ADDR_TAP + 12'h008, 1'b0, 32'd0, 3'd5);
+    check_cause(ADDR_TAP + 12'h014, 1'b1, STATUS_CLEAR, 3'd0);
+    check_cause(ADDR_COEF + 12'h020, 1'b0, 32'd0, 3'd1);
+    check_cause(ADDR_COEF + 12'h024, 1'b1, coef_word(5, -5), 3'd0);
+    check_cause(unmapped, 1'b0, 32'd0, 3'd3);
+    check_cause(12'h3FC, 1'b1, STATUS_CLEAR, 3'd6);
+    check_cause(12'hFFC, 1'b0, 32'd0, 3'd1);
+
+    // ERROR responses to STATUS leave ahb_hrdata as the read before them
+    // left it, with bit 2 low, and a byte write of 0x4 after an ERROR
+    // ends with ERROR itself and leaves the flag set
+    xfer_clear();
+    add_flag_clear();
+    xfer_add(ADDR_STATUS, 1'b0, 32'd0, RESP_ERROR);
+    xfer_set_size(3'd0);
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
+    xfer_set_size(3'd0);
+    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, RESP_ERROR);
+    xfer_set_size(3'd1);
+    add_flag_read(1'b1);
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
+    xfer_set_size(3'd0);
+    add_flag_read(1'b1);
+    run_and_apply();
+    expect_read_data_held(1, 2, 4);
+    expect_read_data_held(5, 6, 6);
+
+    // A clearing write then a read returns 0, unless an ERROR came between
+    xfer_clear();
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 3), RESP_ERROR);
+    add_flag_read(1'b1);
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
+    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
+    xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_OKAY);
+    xfer_add_read(ADDR_TAP + 12'h004, RESP_OKAY);
+    xfer_add(ADDR_COEF + 12'h010, 1'b0, 32'd0, RESP_OKAY);
+    xfer_add(unmapped, 1'b1, 32'd0, RESP_OKAY);
+    add_flag_read(1'b0);
+    run_and_apply();
+
+    // CTRL write with DECIM 3 while held
+    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 3), 3'd2);
+    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 3), 3'd2);
+
+    check_clear_qualifiers();
+
+    // Running at decimation 4: DECIM changes, DECIM 3 and COEF writes are
+    // refused, and an IQ_SWAP change alone is not
+    prepare_file_coefs(4);
+    write_coefs(0, 47);
+    write_ctrl(1'b0, 0);
+    wait_exact(10);
+    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 1), 3'd2);
+    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 3), 3'd2);
+    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), 3'd2);
+    check_cause(ADDR_COEF + 12'h040, 1'b1, coef_word(next_re[16], next_im[16]), 3'd2);
+    check_cause(ADDR_COEF + 12'h0BC, 1'b1, coef_word(1, -1), 3'd2);
+    xfer_clear();
+    add_flag_clear();
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, 1'b1), RESP_OKAY);
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, 1'b0), RESP_OKAY);
+    add_flag_read(1'b0);
+    run_and_apply();
+    wait_exact(20);
+    write_ctrl(1'b1, 0);
+
+    // clk_dsp in reset: CTRL and COEF
+    set_dsp_reset(1'b0);
+    wait_status(2'b10);
+    check_cause(ADDR_CTRL, 1'b0, ctrl_shadow, 3'd2);
+    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), 3'd2);
+    check_cause(ADDR_COEF + 12'h004, 1'b0, 32'd0, 3'd2);
+    check_cause(ADDR_COEF + 12'h008, 1'b1, coef_word(next_re[2], next_im[2]), 3'd2);
+    repeat (100) @(posedge clk_dsp);
+    set_dsp_reset(1'b1);
+    wait_status(2'b00);
+
+    // Port resets falling while an access waits: a COEF write into the held
+    // bank, seen in the decision before it is sent and while it waits for
+    // clk_dsp, then a TAP read
+    for (int delay = 0; delay <= 2; delay += 2) begin
+      reset_while_waiting(1'b1, ADDR_COEF + 12'h004, coef_word(next_re[1], next_im[1]), delay);
+      repeat (100) @(posedge clk_dsp);
+      set_dsp_reset(1'b1);
+      wait_status(2'b00);
+    end
+    reset_while_waiting(1'b0, ADDR_TAP + 12'h010, 32'd0, 0);
+    repeat (120) @(posedge clk_mod);
+    set_mod_reset(1'b1);
+    wait_status(2'b00);
+
+    $display("BUS_ERROR set by %0d causes of ERROR", flag_causes);
+    read_registers();
+    finish(30);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run bus_error, second part: STATUS BUS_ERROR through each reset
+  // --------------------------------------------------------------------------
+
+  // Reads while the reset of one domain falls. Those of the domain in reset
+  // may end either way, and the STATUS reads follow what they did.
+  function automatic void add_traffic(bit dsp, bit with_domain);
+    for (int n = 0; n < 4; n++) begin
+      xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
+      xfer_add_read(ADDR_STATUS, RESP_OKAY);
+      if (dsp == with_domain) begin
+        xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, dsp ? RESP_ANY : RESP_OKAY);
+        xfer_add(ADDR_COEF + 12'h100, 1'b0, 32'd0, dsp ? RESP_ANY : RESP_OKAY);
+      end
+      else begin
+        xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, dsp ? RESP_OKAY : RESP_ANY);
+        xfer_add_read(ADDR_TAP + 12'h008, dsp ? RESP_OKAY : RESP_ANY);
+      end
+      xfer_add_read(ADDR_STATUS, RESP_OKAY);
+    end
+  endfunction
+
+  // One fast reset alone in mid-traffic. With the flag set before it, the
+  // traffic stays off the domain and the flag must stay set. With it clear,
+  // the traffic reaches the domain, then the flag is cleared while the port
+  // is low, where the reset alone must not set it and the ERROR of an
+  // access to the domain must.
+  task automatic fast_reset_alone(bit dsp, bit set_before);
+    logic [11:0] domain_register;
+    logic [31:0] domain_value;
+    domain_register = dsp ? ADDR_CTRL : ADDR_CANCEL;
+    domain_value = dsp ? ctrl_shadow : cancel_shadow;
+
+    xfer_clear();
+    if (set_before) begin
+      xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_ERROR);
+      xfer_set_size(3'd1);
+      add_flag_read(1'b1);
+    end
+    else begin
+      add_flag_clear();
+    end
+    run_and_apply();
+
+    fork
+      begin
+        if (dsp)
+          set_dsp_reset(1'b0);
+        else
+          set_mod_reset(1'b0);
+      end
+      begin
+        ahb_idle(random_below(6));
+        xfer_clear();
+        add_traffic(dsp, !set_before);
+        run_and_apply();
+      end
+    join
+    if (dsp)
+      wait_status(2'b10);
+    else
+      wait_status(2'b01);
+
+    xfer_clear();
+    if (set_before) begin
+      xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
+      add_flag_read(1'b1);
+    end
+    else begin
+      add_flag_clear();
+      add_flag_read(1'b0);
+      xfer_add(domain_register, 1'b0, domain_value, RESP_ERROR);
+      add_flag_read(1'b1);
+    end
+    run_and_apply();
+    ahb_idle(20);
+    expect_flag(1'b1);
+
+    // The port rises, and an access to the domain in the first cycle after
+    xfer_clear();
+    add_flag_clear();
+    run_and_apply();
+    if (dsp) begin
+      repeat (100) @(posedge clk_dsp);
+      set_dsp_reset(1'b1);
+    end
+    else begin
+      repeat (120) @(posedge clk_mod);
+      set_mod_reset(1'b1);
+    end
+    #(AHB_SKEW);
+    xfer_clear();
+    xfer_add(domain_register, 1'b0, domain_value, RESP_ANY);
+    xfer_add_read(ADDR_STATUS, RESP_OKAY);
+    xfer_add(domain_register, 1'b0, domain_value, RESP_OKAY);
+    xfer_add_read(ADDR_STATUS, RESP_OKAY);
+    run_and_apply();
+    $display("%s: first access after the port rose ended %s", dsp ? "rst_dsp_n" : "rst_mod_n",
+             response_name(xfer_resp[0]));
+  endtask
+
+  // hresetn sampled low on the given edge of a size ERROR, counted from its
+  // address phase (1 is the edge on which ahb_hresp rises)
+  task automatic ahb_reset_in_error(int reset_edge);
+    xfer_clear();
+    add_flag_clear();
+    run_and_apply();
+    xfer_clear();
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ANY);
+    xfer_set_size(3'd0);
+    fork
+      ahb_run();
+      begin
+        wait (xfer_in_data_phase == 0);
+        #(AHB_SKEW);
+        repeat (reset_edge - 1) begin
+          @(posedge hclk);
+          #(AHB_SKEW);
+        end
+        ahb_abandon = 1'b1;
+        drop_ahb_reset();
+      end
+    join
+    repeat (3) @(posedge hclk);
+    #(AHB_SKEW);
+    hresetn = 1'b1;
+    expect_flag(1'b0);
+  endtask
+
+  task automatic test_bus_error_resets();
+    load_stream("tone", "s8", 1'b0);
+    start_up();
+    start_epoch("tone", "s8", 1'b0);
+
+    // hresetn while a COEF write waits, with the flag set, then a STATUS
+    // read in the first cycle after it
+    xfer_clear();
+    xfer_add(ADDR_COEF + 12'h010, 1'b1, 32'd0, RESP_ERROR);
+    xfer_set_size(3'd0);
+    add_flag_read(1'b1);
+    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
+    xfer_add(ADDR_COEF + 12'h014, 1'b1, coef_word(7, 7), RESP_ANY);
+    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
+    fork
+      ahb_run();
+      begin
+        wait (xfer_in_data_phase == 3);
+        repeat (2) @(posedge hclk);
+        ahb_abandon = 1'b1;
+        pulse_ahb_reset(8);
+      end
+    join
+    hresetn = 1'b1;
+    xfer_clear();
+    add_flag_read(1'b0);
+    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
+    run_and_apply();
+
+    // hresetn with the flag set and the bus idle, then a size ERROR in the
+    // first cycle after it
+    expect_flag(1'b0);
+    xfer_clear();
+    xfer_add(ADDR_CANCEL, 1'b0, 32'd0, RESP_ERROR);
+    xfer_set_size(3'd0);
+    run_and_apply();
+    pulse_ahb_reset(4);
+    hresetn = 1'b1;
+    xfer_clear();
+    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
+    xfer_set_size(3'd0);
+    add_flag_read(1'b1);
+    run_and_apply();
+
+    // hresetn on each edge of an ERROR response and just after it
+    for (int reset_edge = 1; reset_edge <= 4; reset_edge++)
+      ahb_reset_in_error(reset_edge);
+
+    // Each fast reset alone
+    fast_reset_alone(1'b0, 1'b1);
+    fast_reset_alone(1'b0, 1'b0);
+    fast_reset_alone(1'b1, 1'b1);
+    fast_reset_alone(1'b1, 1'b0);
+
+    read_registers();
+    finish(0);
+  endtask
+
   // --------------------------------------------------------------------------
   // End of a run
   // --------------------------------------------------------------------------
 
+  // Runs of two parts, and the exact outputs counted before the second
+  bit first_part_done = 1'b0;
+  int part_exact_start = 0;
+
+  function automatic bit two_parts(string name);
+    return name == "iq_swap" || name == "bus_error";
+  endfunction
+
   task automatic finish(int minimum_exact);
     if (test_mode)
       scan_cycles(4);
     else
       ahb_idle(4);
-    if (exact_count < minimum_exact)
-      fail($sformatf("%0d exact outputs, at least %0d expected", exact_count, minimum_exact));
+    if (exact_count - part_exact_start < minimum_exact)
+      fail($sformatf("%0d exact outputs, at least %0d expected", exact_count - part_exact_start,
+                     minimum_exact));
     $display("outputs %0d, exact %0d, alignments %0d, phase %0d", output_count, exact_count,
              search_count, epoch_phase);
+    if (two_parts(test_name) && !first_part_done) begin
+      first_part_done = 1'b1;
+      return;
+    end
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -1241,6 +1740,20 @@
     $finish;
   endtask
 
+  // All three resets fall, so that the second part starts from the state
+  // that a run starts in. The bench's own views follow each reset as they
+  // do in mid-traffic.
+  task automatic restart();
+    output_watch(0);
+    set_ahb_reset(1'b0);
+    set_dsp_reset(1'b0);
+    set_mod_reset(1'b0);
+    repeat (20) @(posedge hclk);
+    #(AHB_SKEW);
+    part_exact_start = exact_count;
+    $display("second part from all three resets at %0.3f ns", $realtime);
+  endtask
+
   // --------------------------------------------------------------------------
   // Dispatch and watchdog
   // --------------------------------------------------------------------------
@@ -1308,14 +1821,32 @@
 
   initial begin
     wait (run_started);
-    if (test_name == "iq_swap_resets")
+    if (test_name == "iq_swap") begin
+      wait (first_part_done);
+      restart();
       test_iq_swap_resets();
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "bus_error")
+      test_bus_error();
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "bus_error") begin
+      wait (first_part_done);
+      restart();
+      test_bus_error_resets();
+    end
   end
 
   function automatic bit run_known(string name);
     case (name)
       "workload", "coef", "image", "resets", "coef_reset", "back_to_back", "backlog", "scan_capture",
-      "iq_swap", "iq_swap_resets":
+      "iq_swap", "bus_error":
         return 1'b1;
       default:
         return 1'b0;
