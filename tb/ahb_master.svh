// ----------------------------------------------------------------------------
// ahb_master.svh : AHB-Lite master and protocol monitor
// ----------------------------------------------------------------------------

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY   = 2;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam int MAX_TRANSFERS = 64;
  localparam int WAIT_LIMIT    = 200;

  // Bus inputs change this long after a rising hclk edge
  localparam real AHB_SKEW = 0.4;

  // The hclk flip-flops take scan_clk whenever test_mode is 1
  task automatic bus_edge();
    if (test_mode)
      @(posedge scan_clk);
    else
      @(posedge hclk);
  endtask

  // --------------------------------------------------------------------------
  // Transfer list
  // --------------------------------------------------------------------------

  logic [11:0] xfer_addr         [MAX_TRANSFERS];
  bit          xfer_write        [MAX_TRANSFERS];
  logic [31:0] xfer_wdata        [MAX_TRANSFERS];
  logic [2:0]  xfer_size         [MAX_TRANSFERS];
  logic [1:0]  xfer_trans        [MAX_TRANSFERS];
  bit          xfer_select       [MAX_TRANSFERS];
  int          xfer_expect       [MAX_TRANSFERS];
  logic [31:0] xfer_rexpect      [MAX_TRANSFERS];
  logic [31:0] xfer_rmask        [MAX_TRANSFERS];
  int          xfer_wait_min     [MAX_TRANSFERS];
  int          xfer_wait_max     [MAX_TRANSFERS];
  bit          xfer_cut          [MAX_TRANSFERS];
  int          xfer_resp         [MAX_TRANSFERS];
  logic [31:0] xfer_rdata        [MAX_TRANSFERS];
  int          xfer_waits        [MAX_TRANSFERS];
  int          xfer_address_edge [MAX_TRANSFERS];
  int          xfer_end_edge     [MAX_TRANSFERS];
  int          xfer_swap_id      [MAX_TRANSFERS];
  int          xfer_flag         [MAX_TRANSFERS];
  int          xfer_count;
  int          xfer_in_data_phase;

  // Set by a task that drops hresetn while the list runs
  bit          ahb_abandon;

  // STATUS[2] BUS_ERROR as the responses seen so far give it
  bit          bus_error_flag;

  initial begin
    xfer_count = 0;
    xfer_in_data_phase = -1;
    ahb_abandon = 1'b0;
    bus_error_flag = 1'b0;
  end

  function automatic void xfer_clear();
    xfer_count = 0;
  endfunction

  // Wait states of a word transfer at the nominal clock frequencies
  function automatic void wait_range(logic [11:0] addr, bit write, output int low, output int high);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    low = 1;
    high = 1;
    if (word == 12'h004 || word == 12'h008) begin
      low = 3;
      high = write ? 10 : 3;
    end
    else if (word >= 12'h010 && word < 12'h010 + 8 * CANCEL_TAPS) begin
      low = write ? 3 : 5;
      high = write ? 3 : 11;
    end
    else if (word >= 12'h400 && word < 12'h800) begin
      low = write ? 7 : 3;
      high = write ? 14 : 3;
    end
  endfunction

  // A wrong wait count repeats on every access of a kind, so each kind of
  // register is reported once
  function automatic int wait_rule(logic [11:0] addr);
    if (addr >= 12'h400 && addr < 12'h800)
      return 4;
    if (addr >= 12'h010 && addr < 12'h010 + 8 * CANCEL_TAPS)
      return 3;
    if (addr[11:2] == 10'd1 || addr[11:2] == 10'd2)
      return 2;
    return 1;
  endfunction

  function automatic void xfer_add(logic [11:0] addr, bit write, logic [31:0] data, int expect_resp,
                                   logic [31:0] read_mask = 32'hFFFF_FFFF);
    xfer_addr[xfer_count]    = addr;
    xfer_write[xfer_count]   = write;
    xfer_wdata[xfer_count]   = write ? data : 32'd0;
    xfer_size[xfer_count]    = 3'd2;
    xfer_trans[xfer_count]   = TRANS_NONSEQ;
    xfer_select[xfer_count]  = 1'b1;
    xfer_expect[xfer_count]  = expect_resp;
    xfer_rexpect[xfer_count] = write ? 32'd0 : data;
    xfer_rmask[xfer_count]   = write ? 32'd0 : read_mask;
    xfer_cut[xfer_count]     = 1'b0;
    xfer_resp[xfer_count]    = -1;
    xfer_rdata[xfer_count]   = 32'd0;
    xfer_waits[xfer_count]   = 0;
    xfer_swap_id[xfer_count] = 0;
    xfer_flag[xfer_count]    = -1;
    wait_range(addr, write, xfer_wait_min[xfer_count], xfer_wait_max[xfer_count]);
    xfer_count = xfer_count + 1;
  endfunction

  // A read whose data the caller judges
  function automatic void xfer_add_read(logic [11:0] addr, int expect_resp);
    xfer_add(addr, 1'b0, 32'd0, expect_resp, 32'd0);
  endfunction

  function automatic string access_name(int index);
    if (xfer_write[index])
      return $sformatf("AHB write 0x%03h", xfer_addr[index]);
    return $sformatf("AHB read 0x%03h", xfer_addr[index]);
  endfunction

  function automatic string response_name(int response);
    return response == RESP_ERROR ? "ERROR" : "OKAY";
  endfunction

  function automatic bit is_status_word(int index);
    return xfer_addr[index][11:2] == 10'd3 && xfer_size[index] == 3'd2;
  endfunction

  // A run may also state the BUS_ERROR value that a STATUS read must return
  function automatic void xfer_expect_flag(bit value);
    xfer_flag[xfer_count - 1] = value;
  endfunction

  // A STATUS read returns the flag that the transfers before it left, so
  // it is judged before the flag follows this transfer's response. Bit 2
  // is then left out of the caller's own comparison.
  task automatic bus_error_response(int index, bit response, logic [31:0] read_data);
    if (!response && !xfer_write[index] && is_status_word(index)) begin
      if (read_data[2] !== bus_error_flag)
        fail($sformatf("%s: BUS_ERROR %b, the responses seen give %b", access_name(index), read_data[2],
                       bus_error_flag));
      else if (xfer_flag[index] >= 0 && read_data[2] != xfer_flag[index][0])
        fail($sformatf("%s: BUS_ERROR %b, the run expects %0d", access_name(index), read_data[2],
                       xfer_flag[index]));
      xfer_rmask[index][2] = 1'b0;
    end
    else if (xfer_flag[index] >= 0) begin
      fail($sformatf("%s: %s, expected a STATUS read ending OKAY", access_name(index),
                     response_name(response)));
    end

    if (response)
      bus_error_flag = 1'b1;
    else if (xfer_write[index] && is_status_word(index) && xfer_wdata[index][2])
      bus_error_flag = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Pipelined transfer engine
  // --------------------------------------------------------------------------

  // The address phase of each transfer overlaps the data phase of the one
  // before. The task starts and returns in the drive slot after an edge.
  task automatic ahb_run();
    int          issue;
    int          active;
    int          passed;
    bit          ready;
    bit          response;
    logic [31:0] read_data;
    real         edge_time;
    real         previous_edge_time;
    issue = 0;
    active = -1;
    passed = -1;
    ahb_abandon = 1'b0;
    edge_time = $realtime;

    while ((issue < xfer_count || active >= 0) && !ahb_abandon) begin
      // Address and data phase
      if (issue < xfer_count) begin
        ahb_hsel   = xfer_select[issue];
        ahb_haddr  = xfer_addr[issue];
        ahb_htrans = xfer_trans[issue];
        ahb_hwrite = xfer_write[issue];
        ahb_hsize  = xfer_size[issue];
      end
      else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = active >= 0 ? xfer_wdata[active] : random_next();

      // A write that this slave did not take still has its data on the bus
      if (active < 0 && passed >= 0 && xfer_write[passed])
        ahb_hwdata = xfer_wdata[passed];

      bus_edge();
      previous_edge_time = edge_time;
      edge_time = $realtime;
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      if (ahb_abandon)
        break;

      // Data phase
      if (active >= 0 && !ready) begin
        if (!response)
          xfer_waits[active] = xfer_waits[active] + 1;
        if (xfer_waits[active] > WAIT_LIMIT) begin
          fail($sformatf("%s: HREADYOUT low for %0d cycles", access_name(active), WAIT_LIMIT));
          break;
        end
      end
      else if (active >= 0) begin
        xfer_resp[active] = response ? RESP_ERROR : RESP_OKAY;
        xfer_rdata[active] = read_data;
        xfer_end_edge[active] = epoch_edge;

        // A CTRL write that ends OKAY was sent on the edge that started its
        // OKAY cycle, and IQ_SWAP crosses with it
        if (!response && xfer_write[active] && xfer_size[active] == 3'd2 && xfer_addr[active][11:2] == 10'd1)
          xfer_swap_id[active] = swap_change(previous_edge_time, xfer_wdata[active][3]);

        // A fast-domain access refused for a reset waits only the three
        // cycles that every such access waits
        if (response && xfer_wait_min[active] > 3)
          xfer_wait_min[active] = 3;
        if (xfer_waits[active] > xfer_wait_max[active] ||
            (!xfer_cut[active] && xfer_waits[active] < xfer_wait_min[active]))
          fail_rule(wait_rule(xfer_addr[active]),
                    $sformatf("%s: %0d wait states, expected %0d to %0d", access_name(active),
                              xfer_waits[active], xfer_wait_min[active], xfer_wait_max[active]));

        bus_error_response(active, response, read_data);

        if (xfer_expect[active] != RESP_ANY && xfer_expect[active] != xfer_resp[active])
          fail($sformatf("%s: %s, expected %s", access_name(active), response_name(xfer_resp[active]),
                         response_name(xfer_expect[active])));
        else if (!xfer_write[active] && !response &&
                 ((read_data ^ xfer_rexpect[active]) & xfer_rmask[active]) != 0)
          fail($sformatf("%s: data 0x%08h, expected 0x%08h", access_name(active), read_data,
                         xfer_rexpect[active] & xfer_rmask[active]));
        active = -1;
      end

      // Address phase
      passed = -1;
      if (ready && issue < xfer_count) begin
        if (xfer_select[issue] && xfer_trans[issue][1]) begin
          active = issue;
          xfer_address_edge[issue] = epoch_edge;
        end
        else begin
          passed = issue;
        end
        issue = issue + 1;
      end
      xfer_in_data_phase = active;

      #(AHB_SKEW);
    end

    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    xfer_in_data_phase = -1;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    xfer_clear();
    xfer_add_read(addr, RESP_OKAY);
    ahb_run();
    data = xfer_rdata[0];
  endtask

  task automatic ahb_idle(int cycles);
    repeat (cycles) bus_edge();
    #(AHB_SKEW);
  endtask

  // --------------------------------------------------------------------------
  // Protocol monitor
  // --------------------------------------------------------------------------

  bit          monitor_on;
  bit          monitor_data_phase;
  bit          monitor_read_phase;
  bit          monitor_error_first;
  bit          monitor_was_reset;
  logic [31:0] monitor_last_rdata;

  initial begin
    monitor_on = 1'b0;
    monitor_data_phase = 1'b0;
    monitor_read_phase = 1'b0;
    monitor_error_first = 1'b0;
    monitor_was_reset = 1'b0;
    monitor_last_rdata = 32'd0;
  end

  always @(posedge hclk) begin
    if (!test_mode)
      monitor_edge();
  end

  always @(posedge scan_clk) begin
    if (test_mode)
      monitor_edge();
  end

  task automatic monitor_edge();
    if (monitor_on) begin
      // HRDATA holds outside the OKAY cycle of a read
      if (!monitor_was_reset && ahb_hrdata !== monitor_last_rdata &&
          !(monitor_data_phase && monitor_read_phase && ahb_hreadyout && !ahb_hresp))
        fail_rule(0, $sformatf("HRDATA changed from 0x%08h to 0x%08h outside the OKAY cycle of a read",
                               monitor_last_rdata, ahb_hrdata));
      monitor_last_rdata = ahb_hrdata;

      // Ready and OKAY in reset, after it and between transfers
      if (monitor_was_reset || !monitor_data_phase) begin
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("AHB slave not ready and OKAY outside a data phase (HREADYOUT %b, HRESP %b)",
                         ahb_hreadyout, ahb_hresp));
        monitor_data_phase = 1'b0;
        monitor_error_first = 1'b0;
      end

      // Two-cycle ERROR response
      else if (monitor_error_first) begin
        if (!ahb_hreadyout || !ahb_hresp)
          fail("AHB ERROR response without its second cycle");
        monitor_data_phase = 1'b0;
        monitor_error_first = 1'b0;
      end
      else if (!ahb_hreadyout) begin
        monitor_error_first = ahb_hresp;
      end
      else begin
        if (ahb_hresp)
          fail("AHB ERROR response without its first cycle");
        monitor_data_phase = 1'b0;
      end

      if (hresetn && ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
        monitor_data_phase = 1'b1;
        monitor_read_phase = !ahb_hwrite;
      end
    end
    monitor_was_reset = !hresetn;
  endtask
