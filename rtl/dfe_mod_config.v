// ----------------------------------------------------------------------------
// dfe_mod_config.v : clk_mod side of the AHB crossings
// ----------------------------------------------------------------------------

module dfe_mod_config #(
  parameter CANCEL_TAPS = 3
) (
  input  wire                      clk,
  input  wire                      hresetn,
  input  wire                      scan_en,

  input  wire                      config_req,
  input  wire [4:0]                config_word,
  output wire                      config_ack,
  output reg                       cfg_freeze,
  output reg  [3:0]                cfg_step,

  input  wire [CANCEL_TAPS*24-1:0] taps_re,
  input  wire [CANCEL_TAPS*24-1:0] taps_im,
  output reg                       tap_req,
  output reg  [CANCEL_TAPS*48-1:0] tap_word,
  input  wire                      tap_ack
);

  wire hresetn_sync;
  wire host_reset;

  dfe_sync #(.STAGES(2)) u_hresetn_sync (.clk(clk), .reset(1'b0), .d(hresetn), .q(hresetn_sync));

  assign host_reset = ~hresetn_sync;

  // ==========================================================================
  // Configuration receiver
  // ==========================================================================

  wire config_req_sync;
  wire config_capture;
  reg  config_seen;

  dfe_sync #(.STAGES(2)) u_config_req_sync (.clk(clk), .reset(1'b0), .d(config_req), .q(config_req_sync));

  // The last-seen flop follows the synchronizer in reset as well, so the
  // handshake stays in step whichever side is reset. Every word that the
  // flop acknowledges is taken, in the domain's reset too: the copy is
  // cleared only by hresetn, so the domain runs from its release on the
  // last word that the slave sent.
  always @(posedge clk) begin
    config_seen <= config_req_sync;
  end

  assign config_ack     = config_seen;
  assign config_capture = (config_req_sync != config_seen);

  always @(posedge clk) begin
    if (host_reset) begin
      cfg_freeze <= 1'b0;
      cfg_step   <= 4'd8;
    end else if (config_capture) begin
      cfg_freeze <= config_word[0];
      cfg_step   <= config_word[4:1];
    end
  end

  // ==========================================================================
  // Tap snapshot sender
  // ==========================================================================

  wire tap_ack_sync;
  wire tap_idle;
  wire tap_clk;

  dfe_sync #(.STAGES(2)) u_tap_ack_sync (.clk(clk), .reset(1'b0), .d(tap_ack), .q(tap_ack_sync));

  assign tap_idle = (tap_req == tap_ack_sync);

  always @(posedge clk) begin
    if (host_reset)
      tap_req <= 1'b0;
    else if (tap_idle)
      tap_req <= ~tap_req;
  end

  dfe_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_idle),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always @(posedge tap_clk) begin
    tap_word <= {taps_im, taps_re};
  end

endmodule
