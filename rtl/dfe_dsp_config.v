// ----------------------------------------------------------------------------
// dfe_dsp_config.v : clk_dsp side of the AHB crossings
// ----------------------------------------------------------------------------

module dfe_dsp_config (
  input  wire        clk,
  input  wire        reset,
  input  wire        hresetn,
  input  wire        scan_en,

  input  wire        config_req,
  input  wire [3:0]  config_word,
  output wire        config_ack,
  output reg         cfg_hold,
  output reg  [1:0]  cfg_decim,
  output reg         cfg_iq_swap,

  input  wire        coef_req,
  input  wire [35:0] coef_word,
  output wire        coef_ack,
  output reg         coef_refused,
  input  wire        held,
  output reg         coef_write,
  output reg  [7:0]  coef_addr,
  output reg  [27:0] coef_data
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

  // As on clk_mod, every word that the last-seen flop acknowledges is
  // taken, in the domain's reset too, and only hresetn clears the copy.
  always @(posedge clk) begin
    config_seen <= config_req_sync;
  end

  assign config_ack     = config_seen;
  assign config_capture = (config_req_sync != config_seen);

  always @(posedge clk) begin
    if (host_reset) begin
      cfg_hold  <= 1'b1;
      cfg_decim <= 2'd0;
    end else if (config_capture) begin
      cfg_hold  <= config_word[0];
      cfg_decim <= config_word[2:1];
    end
  end

  // CTRL IQ_SWAP (release 1.1), applied on the same edge as HOLD and DECIM
  always @(posedge clk) begin
    if (host_reset)
      cfg_iq_swap <= 1'b0;
    else if (config_capture)
      cfg_iq_swap <= config_word[3];
  end

  // ==========================================================================
  // Coefficient write
  // ==========================================================================

  wire coef_req_sync;
  wire coef_arrive;
  wire coef_accept;
  wire coef_clk;
  reg  coef_seen;

  dfe_sync #(.STAGES(2)) u_coef_req_sync (.clk(clk), .reset(1'b0), .d(coef_req), .q(coef_req_sync));

  always @(posedge clk) begin
    coef_seen <= coef_req_sync;
  end

  assign coef_ack    = coef_seen;
  assign coef_arrive = (coef_req_sync != coef_seen);

  // Write only into banks that no engine reads
  assign coef_accept = coef_arrive & held & ~reset & ~host_reset;

  always @(posedge clk) begin
    if (coef_arrive)
      coef_refused <= ~coef_accept;
  end

  always @(posedge clk) begin
    coef_write <= coef_accept;
  end

  dfe_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_arrive),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always @(posedge coef_clk) begin
    coef_addr <= coef_word[35:28];
    coef_data <= coef_word[27:0];
  end

endmodule
