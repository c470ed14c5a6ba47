// ----------------------------------------------------------------------------
// xcheck_tb.v : unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module xcheck_tb;

  localparam [31:0] ID_VALUE     = 32'h4D44_4645;
  localparam        RESET_CYCLES = 16;
  localparam        RUN_CYCLES   = 400;
  localparam        REPORT_LIMIT = 10;

  reg clk_mod = 1'b0;
  reg clk_dsp = 1'b0;
  reg hclk    = 1'b0;

  always #444  clk_mod = ~clk_mod;
  always #509  clk_dsp = ~clk_dsp;
  always #1250 hclk    = ~hclk;

  reg         rst_mod_n  = 1'b0;
  reg         rst_dsp_n  = 1'b0;
  reg         hresetn    = 1'b0;
  reg  [3:0]  mod_i0     = 4'd0;
  reg  [3:0]  mod_q0     = 4'd0;
  reg  [3:0]  mod_i1     = 4'd0;
  reg  [3:0]  mod_q1     = 4'd0;
  reg         ahb_hsel   = 1'b0;
  reg  [11:0] ahb_haddr  = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize  = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;

  wire [15:0] out_i;
  wire [15:0] out_q;
  wire        out_valid;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  scan_out;

  // The block is the only slave, so HREADY is its own HREADYOUT
  monal_dfe u_dut (
    .clk_mod       (clk_mod),
    .rst_mod_n     (rst_mod_n),
    .mod_i0        (mod_i0),
    .mod_q0        (mod_q0),
    .mod_i1        (mod_i1),
    .mod_q1        (mod_q1),
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .test_occ_sel  (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Modulator samples
  always @(posedge clk_mod) begin
    mod_i0 <= #100 $random;
    mod_q0 <= #100 $random;
    mod_i1 <= #100 $random;
    mod_q1 <= #100 $random;
  end

  // ==========================================================================
  // Control outputs at every sampling edge
  // ==========================================================================

  reg     checking = 1'b0;
  integer errors   = 0;
  integer ahb_edges = 0;
  integer dsp_edges = 0;
  integer valid_count = 0;
  integer unknown_hreadyout = 0;
  integer unknown_hresp = 0;
  integer unknown_valid = 0;

  task report;
    input [8*40-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT)
        $display("FAIL  %0t ps: %0s", $time, text);
    end
  endtask

  always @(posedge hclk) begin
    if (checking) begin
      ahb_edges = ahb_edges + 1;
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        unknown_hreadyout = unknown_hreadyout + 1;
        report("ahb_hreadyout is unknown");
      end
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
        unknown_hresp = unknown_hresp + 1;
        report("ahb_hresp is unknown");
      end
    end
  end

  always @(posedge clk_dsp) begin
    if (checking) begin
      dsp_edges = dsp_edges + 1;
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        unknown_valid = unknown_valid + 1;
        report("out_valid is unknown");
      end
      if (out_valid === 1'b1)
        valid_count = valid_count + 1;
    end
  end

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================

  // One transfer, with the address phase driven after an edge at which
  // HREADY is high, and the data phase ending at the first edge with HREADY high
  task transfer;
    input         write;
    input  [11:0] address;
    input  [31:0] write_value;
    output [31:0] read_value;
    output        response;
    integer       waits;
    begin
      waits = 0;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1 && waits < 64) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      if (waits == 64)
        report("bus never becomes ready");
      #100;
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = address;
      ahb_hwrite = write;
      @(posedge hclk);
      #100;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = write_value;
      waits = 0;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1 && waits < 64) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      read_value = ahb_hrdata;
      response   = ahb_hresp;
      if (waits == 64)
        report("transfer never ends");
    end
  endtask

  reg [31:0] value;
  reg        response;

  function [8*7-1:0] response_name;
    input response;
    response_name = response === 1'b0 ? "OKAY" : response === 1'b1 ? "ERROR" : "unknown";
  endfunction

  task read_check;
    input [11:0]     address;
    input [31:0]     expected;
    input [8*40-1:0] name;
    begin
      transfer(1'b0, address, 32'd0, value, response);
      $display("read  %0s = %h, %0s", name, value, response_name(response));
      if (^value === 1'bx)
        report("read data is unknown");
      else if (value !== expected || response !== 1'b0)
        report("read data or response is wrong");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer cycle;

  // A transfer that hangs must still end the run
  initial begin
    #20000000;
    report("run did not finish");
    $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    // All three resets from time zero, released one at a time
    repeat (RESET_CYCLES / 2) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge hclk);
    #100 hresetn = 1'b1;
    #1370 rst_mod_n = 1'b1;
    #2210 rst_dsp_n = 1'b1;
    repeat (24) @(posedge hclk);

    read_check(12'h000, ID_VALUE, "ID");
    read_check(12'h004, 32'h0000_0001, "CTRL");
    read_check(12'h008, 32'h0000_0080, "CANCEL");
    read_check(12'h00C, 32'h0000_0000, "STATUS");

    // Release the channel filter so that out_valid pulses
    transfer(1'b1, 12'h004, 32'h0000_0000, value, response);
    $display("write CTRL = 00000000, %0s", response_name(response));
    if (response !== 1'b0)
      report("CTRL write is refused");
    read_check(12'h004, 32'h0000_0000, "CTRL");

    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1)
      @(posedge hclk);

    $display("checked %0d hclk edges and %0d clk_dsp edges, out_valid high on %0d", ahb_edges, dsp_edges, valid_count);
    $display("unknown at a sampling edge: ahb_hreadyout %0d, ahb_hresp %0d, out_valid %0d",
             unknown_hreadyout, unknown_hresp, unknown_valid);
    if (valid_count == 0)
      report("out_valid never rose");
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
