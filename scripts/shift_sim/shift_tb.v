// ----------------------------------------------------------------------------
// shift_tb.v : scan shift through all eight chains
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module shift_tb;

  localparam MAX_CYCLES = 16384;

  reg        clk_mod      = 1'b0;
  reg        clk_dsp      = 1'b0;
  reg        hclk         = 1'b0;
  reg        scan_clk     = 1'b0;
  reg        scan_en      = 1'b1;
  reg        test_mode    = 1'b1;
  reg        test_occ_sel = 1'b0;
  reg  [7:0] scan_in      = 8'd0;
  wire [7:0] scan_out;

  wire [15:0] out_i;
  wire [15:0] out_q;
  wire        out_valid;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  // Functional clocks run as in capture, so the OCCs see their usual inputs
  always #444  clk_mod = ~clk_mod;
  always #509  clk_dsp = ~clk_dsp;
  always #1250 hclk    = ~hclk;

  monal_dfe u_dut (
    .clk_mod       (clk_mod),
    .rst_mod_n     (1'b1),
    .mod_i0        (4'd0),
    .mod_q0        (4'd0),
    .mod_i1        (4'd0),
    .mod_q1        (4'd0),
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (1'b1),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .test_occ_sel  (test_occ_sel),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift at 100 MHz
  // ==========================================================================

  reg [7:0]   pattern [0:MAX_CYCLES-1];
  reg [1023:0] pattern_file;
  reg [1023:0] trace_file;
  integer     cycles;
  integer     cycle;
  integer     trace;

  // scan_in changes with scan_clk low, and scan_out is recorded 1 ns before
  // the rising edge, so each line holds the bits that edge will shift.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("shift_tb: needs +pattern=, +trace= and +cycles=");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    #20000;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4000;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
      #1000;
      scan_clk = 1'b1;
      #5000;
      scan_clk = 1'b0;
    end

    $fclose(trace);
    $finish;
  end

endmodule
