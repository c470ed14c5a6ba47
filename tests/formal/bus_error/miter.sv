// ----------------------------------------------------------------------------
// miter.sv : BUS_ERROR as built and mutated, same inputs
// ----------------------------------------------------------------------------

module bus_error_miter #(
  parameter CANCEL_TAPS = 3,
  parameter LATE_SET    = 0
) (
  input  wire                      hclk,
  input  wire                      hresetn,
  input  wire                      rst_mod_n,
  input  wire                      rst_dsp_n,

  input  wire                      ahb_hsel,
  input  wire [11:0]               ahb_haddr,
  input  wire [1:0]                ahb_htrans,
  input  wire                      ahb_hwrite,
  input  wire [2:0]                ahb_hsize,
  input  wire [31:0]               ahb_hwdata,
  input  wire                      ahb_hready,

  input  wire                      mod_reset,
  input  wire                      dsp_reset,
  input  wire                      mod_config_ack,
  input  wire                      tap_req,
  input  wire [CANCEL_TAPS*48-1:0] tap_word,
  input  wire                      dsp_config_ack,
  input  wire                      coef_ack,
  input  wire                      coef_refused
);

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // The copies power up in unrelated states, and the synchronizers and
  // acknowledge flops have no reset. hresetn is therefore held low for the
  // specification's 8 hclk cycles from power-up, which brings both copies to
  // one state apart from the mutated logic. Later resets may have any width.
  reg       first       = 1'b1;
  reg [3:0] reset_edges = 4'd0;
  reg       reset_seen  = 1'b0;

  always @(posedge hclk) begin
    first <= 1'b0;
    if (!hresetn) begin
      reset_seen <= 1'b1;
      if (reset_edges != 4'd8)
        reset_edges <= reset_edges + 4'd1;
    end
  end

  always @(*) begin
    if (first | (reset_edges != 4'd8))
      assume (!hresetn);
  end

  // ==========================================================================
  // The two copies
  // ==========================================================================

  // Both copies see the same inputs. Every input other than hresetn is free,
  // which covers any behaviour of the fast domains, and scan_en is held low.

  wire [31:0]  hrdata_built,      hrdata_mutant;
  wire         hreadyout_built,   hreadyout_mutant;
  wire         hresp_built,       hresp_mutant;
  wire         mod_req_built,     mod_req_mutant;
  wire [4:0]   mod_word_built,    mod_word_mutant;
  wire         tap_ack_built,     tap_ack_mutant;
  wire         dsp_req_built,     dsp_req_mutant;
  wire [3:0]   dsp_word_built,    dsp_word_mutant;
  wire         coef_req_built,    coef_req_mutant;
  wire [35:0]  coef_word_built,   coef_word_mutant;

  dfe_ahb_regs #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) built (
    .clk             (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (hrdata_built),
    .ahb_hreadyout   (hreadyout_built),
    .ahb_hresp       (hresp_built),
    .rst_mod_n       (rst_mod_n),
    .rst_dsp_n       (rst_dsp_n),
    .mod_reset       (mod_reset),
    .dsp_reset       (dsp_reset),
    .mod_config_req  (mod_req_built),
    .mod_config_word (mod_word_built),
    .mod_config_ack  (mod_config_ack),
    .tap_req         (tap_req),
    .tap_word        (tap_word),
    .tap_ack         (tap_ack_built),
    .dsp_config_req  (dsp_req_built),
    .dsp_config_word (dsp_word_built),
    .dsp_config_ack  (dsp_config_ack),
    .coef_req        (coef_req_built),
    .coef_word       (coef_word_built),
    .coef_ack        (coef_ack),
    .coef_refused    (coef_refused)
  );

  dfe_ahb_regs_mutant #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) mutant (
    .clk             (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (hrdata_mutant),
    .ahb_hreadyout   (hreadyout_mutant),
    .ahb_hresp       (hresp_mutant),
    .rst_mod_n       (rst_mod_n),
    .rst_dsp_n       (rst_dsp_n),
    .mod_reset       (mod_reset),
    .dsp_reset       (dsp_reset),
    .mod_config_req  (mod_req_mutant),
    .mod_config_word (mod_word_mutant),
    .mod_config_ack  (mod_config_ack),
    .tap_req         (tap_req),
    .tap_word        (tap_word),
    .tap_ack         (tap_ack_mutant),
    .dsp_config_req  (dsp_req_mutant),
    .dsp_config_word (dsp_word_mutant),
    .dsp_config_ack  (dsp_config_ack),
    .coef_req        (coef_req_mutant),
    .coef_word       (coef_word_mutant),
    .coef_ack        (coef_ack),
    .coef_refused    (coef_refused)
  );

  // Each copy's flag, driven from inside the copy by the harness script
  (* keep *) wire flag_built;
  (* keep *) wire flag_mutant;

  // ==========================================================================
  // STATUS reads
  // ==========================================================================

  // Address phase taken when the slave is ready, as the slave itself decides
  reg status_read = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn)
      status_read <= 1'b0;
    else if (hreadyout_built)
      status_read <= ahb_hsel & ahb_htrans[1] & ahb_hready & ~ahb_hwrite & (ahb_haddr[11:2] == 10'd3);
  end

  // The master samples the read data in the OKAY cycle
  wire status_okay = status_read & hreadyout_built & ~hresp_built;

  // First cycle of an ERROR response
  wire error_first = hresp_built & ~hreadyout_built;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // With LATE_SET the flag may trail by one edge, and only in the first
  // ERROR cycle, where no read can sample it.
  always @(*) begin
    if (reset_seen) begin
      if (status_okay)
        assert (hrdata_built[2] == hrdata_mutant[2]);
      if (!(LATE_SET & error_first))
        assert (flag_built == flag_mutant);
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // Set since hresetn, so a read of 0 needs a clearing write
  reg flag_was_set = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn)
      flag_was_set <= 1'b0;
    else if (flag_built)
      flag_was_set <= 1'b1;
  end

  always @(*) begin
    if (reset_seen & hresetn) begin
      cover (status_okay & hrdata_built[2]);
      cover (status_okay & ~hrdata_built[2] & flag_was_set);
      cover (flag_built != flag_mutant);
    end
  end

endmodule
