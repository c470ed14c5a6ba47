// ----------------------------------------------------------------------------
// scan_capture.svh : test-mode run on scan_clk and OCC pulses
// ----------------------------------------------------------------------------

  localparam real SCAN_PERIOD = 10.0;

  // scan_en is held high this long with scan_clk stopped low, so that a
  // capture request never lets a shift edge reach the flip-flops
  localparam real SCAN_EN_HIGH_NS = 20.0;

  // scan_clk cycles after every capture request, enough for each crossing
  // into the hclk flip-flops to settle
  localparam int CAPTURE_GAP = 12;

  bit bus_busy;

  initial bus_busy = 1'b0;

  // --------------------------------------------------------------------------
  // Test clock and capture requests
  // --------------------------------------------------------------------------

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  task automatic scan_cycles(int count);
    repeat (count) scan_pulse();
  endtask

  // Called 5 ns after a scan_clk fall. The next rising scan_clk edges come 4,
  // 14 and 24 ns after scan_en falls, so the edge at 14 ns precedes the first
  // OCC pulse (18 functional periods at the earliest) and the edge at 24 ns
  // follows the second (22 periods at the latest) on either clock.
  task automatic capture_request(bit occ);
    #1.0;
    scan_en = 1'b1;
    #1.0;
    test_occ_sel = occ;
    #(SCAN_EN_HIGH_NS);
    scan_en = 1'b0;
    #4.0;
  endtask

  task automatic capture_requests(bit occ, int count);
    repeat (count) begin
      capture_request(occ);
      scan_cycles(CAPTURE_GAP);
    end
  endtask

  // Requests on one OCC until the transfer ends, at most up to the limit
  task automatic captures_until_end(int index, bit occ, int limit, inout int captures);
    while (xfer_resp[index] < 0 && captures < limit) begin
      capture_request(occ);
      scan_cycles(CAPTURE_GAP);
      captures = captures + 1;
    end
  endtask

  function automatic string domain_name(bit occ);
    return occ ? "clk_dsp" : "clk_mod";
  endfunction

  task automatic expect_captures(int index, bit occ, int captures, int low, int high);
    if (xfer_resp[index] < 0)
      fail($sformatf("%s still waits after %0d capture requests on %s", access_name(index), captures,
                     domain_name(occ)));
    else if (captures < low || captures > high)
      fail($sformatf("%s ended after %0d capture requests on %s, expected %0d to %0d", access_name(index),
                     captures, domain_name(occ), low, high));
    else
      $display("%s ended after %0d capture requests on %s", access_name(index), captures, domain_name(occ));
  endtask

  task automatic expect_waiting(int index, bit occ, int captures);
    if (xfer_resp[index] >= 0)
      fail($sformatf("%s ended during %0d capture requests on %s, which must give %s no pulse",
                     access_name(index), captures, domain_name(!occ), domain_name(occ)));
  endtask

  task automatic pulse_until_data_phase(int index);
    while (xfer_in_data_phase != index && xfer_resp[index] < 0)
      scan_pulse();
  endtask

  task automatic pulse_until_idle();
    while (bus_busy)
      scan_pulse();
  endtask

  // A transfer whose end hangs on a crossing waits for the capture requests
  function automatic void xfer_set_waits(int low, int high);
    xfer_wait_min[xfer_count - 1] = low;
    xfer_wait_max[xfer_count - 1] = high;
  endfunction

  // --------------------------------------------------------------------------
  // Mode entry and plain register checks
  // --------------------------------------------------------------------------

  // With scan_en low, the OCC gates close and the hclk flip-flops change over
  // to scan_clk. Both clocks are low at the change, so no edge is cut short.
  task automatic enter_capture_mode();
    @(negedge hclk);
    #0.2;
    test_mode = 1'b1;
  endtask

  task automatic run_on_scan_clk();
    bus_busy = 1'b1;
    fork
      begin
        run_and_apply();
        bus_busy = 1'b0;
      end
      pulse_until_idle();
    join
  endtask

  // --------------------------------------------------------------------------
  // Reset port released in test mode
  // --------------------------------------------------------------------------

  // The port drives the domain reset directly, so STATUS needs no edge of
  // the fast clock to clear. The port rises just after the edge that starts
  // the OKAY cycle of the first STATUS read, and each read behind it starts
  // its OKAY cycle two edges later than the one before (2, 4, 6, 8, 10).
  localparam int STATUS_READS = 6;

  task automatic release_in_test_mode(bit dsp);
    int  domain_bit;
    bit  other_set;
    bit  seen_clear;
    domain_bit = dsp ? 1 : 0;
    other_set = dsp ? !rst_mod_n : !rst_dsp_n;

    xfer_clear();
    for (int n = 0; n < STATUS_READS; n++)
      xfer_add_read(ADDR_STATUS, RESP_OKAY);
    if (dsp)
      xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
    else
      xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_OKAY);

    bus_busy = 1'b1;
    fork
      begin
        run_and_apply();
        bus_busy = 1'b0;
      end
      begin
        pulse_until_data_phase(0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 4.0);
        if (dsp)
          rst_dsp_n = 1'b1;
        else
          rst_mod_n = 1'b1;
        #(SCAN_PERIOD / 4.0);
        pulse_until_idle();
      end
    join

    seen_clear = 1'b0;
    for (int n = 0; n < STATUS_READS; n++) begin
      logic [31:0] value;
      int          edges;
      value = xfer_rdata[n];
      edges = 2 * n;
      if (value[31:3] != 0 || value[1 - domain_bit] != other_set)
        fail($sformatf("STATUS reads 0x%08h while %s is released in test mode", value,
                       dsp ? "rst_dsp_n" : "rst_mod_n"));
      if (n == 0 && !value[domain_bit])
        fail($sformatf("STATUS[%0d] clear before the port rose", domain_bit));
      if (seen_clear && value[domain_bit])
        fail($sformatf("STATUS[%0d] set again %0d edges after the port rose", domain_bit, edges));
      if (edges >= 6 && value[domain_bit])
        fail($sformatf("STATUS[%0d] still set %0d scan_clk edges after the port rose in test mode",
                       domain_bit, edges));
      if (!seen_clear && !value[domain_bit])
        $display("STATUS[%0d] clear %0d scan_clk edges after the port rose", domain_bit, edges);
      seen_clear = seen_clear | !value[domain_bit];
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: capture mode
  // --------------------------------------------------------------------------

  // Every step below is counted in capture requests. A word crossing into a
  // fast domain is taken on the third or fourth edge of that domain after its
  // request, so with two pulses per request its acknowledge comes back after
  // exactly two requests. The tap copy is refreshed once per three clk_mod
  // edges after each acknowledge, so a TAPk read, which waits for the second
  // refresh, ends after three or four requests.
  task automatic test_scan_capture();
    int captures;

    // Function mode: settings known, taps frozen at 0
    start_up();
    set_mod_reset(1'b1);
    wait_status(2'b00);
    write_cancel(1'b1, 8);
    write_ctrl(1'b1, 1);
    read_registers();
    check_taps("zero");

    // Both fast domains enter reset on their own clocks, and stay there
    // while the block changes to capture mode
    fork
      set_mod_reset(1'b0);
      set_dsp_reset(1'b0);
    join
    repeat (12) @(posedge clk_dsp);
    wait_status(2'b11);
    enter_capture_mode();

    // In reset, as hclk sees it on scan_clk
    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b0, 32'd3, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_ERROR);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_ERROR);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 2), RESP_ERROR);
    xfer_add(ADDR_COEF + 12'h010, 1'b1, coef_word(100, -100), RESP_ERROR);
    run_on_scan_clk();

    // Release each port with no fast clock edge at all
    release_in_test_mode(1'b0);
    release_in_test_mode(1'b1);

    // clk_mod OCC: the resend of CANCEL after the reset is still crossing,
    // so the first write waits for it, and the second for the first
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 5), RESP_OKAY);
    xfer_set_waits(3, WAIT_LIMIT);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 3), RESP_OKAY);
    xfer_set_waits(3, WAIT_LIMIT);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_word(1'b1, 3), RESP_OKAY);
    bus_busy = 1'b1;
    fork
      begin
        run_and_apply();
        bus_busy = 1'b0;
      end
      begin
        pulse_until_data_phase(0);
        scan_cycles(CAPTURE_GAP);
        captures = 0;
        captures_until_end(0, 1'b0, 4, captures);
        expect_captures(0, 1'b0, captures, 2, 2);
        captures = 0;
        captures_until_end(1, 1'b0, 4, captures);
        expect_captures(1, 1'b0, captures, 2, 2);
        pulse_until_idle();
      end
    join
    capture_requests(1'b0, 2);

    // Pulse timing: a request that toggles 14 ns after scan_en falls is seen
    // by both pulses of that capture, and one that toggles at 24 ns by none
    for (int late = 0; late < 2; late++) begin
      xfer_clear();
      xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 6 + late), RESP_OKAY);
      xfer_set_waits(3, 3);
      xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 9 + late), RESP_OKAY);
      xfer_set_waits(3, WAIT_LIMIT);
      bus_busy = 1'b1;
      fork
        begin
          run_and_apply();
          bus_busy = 1'b0;
        end
        begin
          pulse_until_data_phase(0);
          if (!late)
            scan_pulse();
          capture_request(1'b0);
          scan_cycles(CAPTURE_GAP);
          captures = 1;
          captures_until_end(1, 1'b0, 5, captures);
          expect_captures(1, 1'b0, captures, 2 + late, 2 + late);
          pulse_until_idle();
        end
      join
      capture_requests(1'b0, 2);
    end

    // Tap copy: the read waits for two refreshes, and the taps stay 0
    xfer_clear();
    xfer_add(ADDR_TAP + 12'h008, 1'b0, 32'd0, RESP_OKAY);
    xfer_set_waits(5, WAIT_LIMIT);
    bus_busy = 1'b1;
    fork
      begin
        run_and_apply();
        bus_busy = 1'b0;
      end
      begin
        pulse_until_data_phase(0);
        scan_cycles(CAPTURE_GAP);
        captures = 0;
        captures_until_end(0, 1'b0, 6, captures);
        expect_captures(0, 1'b0, captures, 3, 4);
        pulse_until_idle();
      end
    join

    // clk_dsp OCC: the CTRL resend has had no pulse through all the clk_mod
    // captures, and three more leave the first write waiting
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_set_waits(3, WAIT_LIMIT);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 0), RESP_OKAY);
    xfer_set_waits(3, WAIT_LIMIT);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 0), RESP_OKAY);
    bus_busy = 1'b1;
    fork
      begin
        run_and_apply();
        bus_busy = 1'b0;
      end
      begin
        pulse_until_data_phase(0);
        scan_cycles(CAPTURE_GAP);
        capture_requests(1'b0, 3);
        expect_waiting(0, 1'b1, 3);
        captures = 0;
        captures_until_end(0, 1'b1, 4, captures);
        expect_captures(0, 1'b1, captures, 2, 2);
        captures = 0;
        captures_until_end(1, 1'b1, 4, captures);
        expect_captures(1, 1'b1, captures, 2, 2);
        pulse_until_idle();
      end
    join

    // clk_mod gets no pulse from clk_dsp captures, and a COEF write into the
    // held bank ends once clk_dsp has written it
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 8), RESP_OKAY);
    xfer_set_waits(3, 3);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 4), RESP_OKAY);
    xfer_set_waits(3, WAIT_LIMIT);
    xfer_add(ADDR_COEF + 12'h014, 1'b1, coef_word(2047, -2048), RESP_OKAY);
    xfer_set_waits(3, WAIT_LIMIT);
    bus_busy = 1'b1;
    fork
      begin
        run_and_apply();
        bus_busy = 1'b0;
      end
      begin
        pulse_until_data_phase(1);
        scan_cycles(CAPTURE_GAP);
        capture_requests(1'b1, 3);
        expect_waiting(1, 1'b0, 3);
        captures = 0;
        captures_until_end(1, 1'b0, 4, captures);
        expect_captures(1, 1'b0, captures, 2, 2);
        captures = 0;
        captures_until_end(2, 1'b1, 4, captures);
        expect_captures(2, 1'b1, captures, 2, 2);
        pulse_until_idle();
      end
    join

    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b0, 32'd0, RESP_OKAY);
    run_on_scan_clk();
    finish(0);
  endtask
