// ----------------------------------------------------------------------------
// dfe_occ.v : on-chip clock controller for one fast domain
// ----------------------------------------------------------------------------

module dfe_occ #(
  parameter SELECT_VALUE = 0
) (
  input  wire clk_in,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire scan_en,
  input  wire test_occ_sel,
  output wire clk_out
);

  localparam [4:0] WAIT_CYCLES = 5'd16;
  localparam [4:0] LAST_COUNT  = 5'd18;

  wire       scan_en_sync;
  wire       capture_request;
  wire       selected;
  wire       select_scan;
  wire       gate_scan_en;
  wire       clock_enable;
  wire       mux_clk;
  reg        scan_en_seen;
  reg  [4:0] count;
  reg        pulse;

  // Capture request on the raw clock
  dfe_sync #(
    .STAGES (2)
  ) u_scan_en_sync (
    .clk   (clk_in),
    .reset (~test_mode),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  always @(posedge clk_in) begin
    scan_en_seen <= scan_en_sync;
  end

  assign selected        = (test_occ_sel == SELECT_VALUE);
  assign capture_request = scan_en_seen & ~scan_en_sync & selected;

  // Wait, then two pulses
  always @(posedge clk_in) begin
    if (~test_mode)
      count <= 5'd0;
    else if (capture_request)
      count <= 5'd1;
    else if (count == LAST_COUNT)
      count <= 5'd0;
    else if (count != 5'd0)
      count <= count + 5'd1;
  end

  always @(posedge clk_in) begin
    if (~test_mode)
      pulse <= 1'b0;
    else
      pulse <= (count == WAIT_CYCLES) | (count == WAIT_CYCLES + 5'd1);
  end

  // Clock path
  // scan_clk stays selected until the synchronized scan_en falls, so the mux
  // switches to the functional clock only while the gate is already closed.
  // The gate's SE follows scan_en down at once but up only once the
  // synchronized scan_en is high too, two or three functional edges after
  // the select has switched to scan_clk, so the mux also switches back
  // behind a closed gate and no runt pulse escapes either way.
  assign select_scan  = test_mode & (scan_en | scan_en_sync);
  assign gate_scan_en = scan_en & scan_en_sync;
  assign clock_enable = ~test_mode | pulse;

  dfe_clock_mux u_clock_mux (
    .clk0    (clk_in),
    .clk1    (scan_clk),
    .select  (select_scan),
    .clk_out (mux_clk)
  );

  dfe_clock_gate u_clock_gate (
    .clk       (mux_clk),
    .enable    (clock_enable),
    .scan_en   (gate_scan_en),
    .gated_clk (clk_out)
  );

endmodule
