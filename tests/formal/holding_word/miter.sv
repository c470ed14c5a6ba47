// ----------------------------------------------------------------------------
// miter.sv : built and mutated pair under the same inputs
// ----------------------------------------------------------------------------

module holding_word_miter #(
  parameter CANCEL_TAPS = 3,
  parameter DSP_MIN     = 2,
  parameter DSP_MAX     = 4
) (
  input  wire                      hclk_edge,
  input  wire                      dsp_edge,
  input  wire                      hresetn,
  input  wire                      rst_dsp_n,
  input  wire                      rst_mod_n,

  input  wire                      ahb_hsel,
  input  wire [11:0]               ahb_haddr,
  input  wire [1:0]                ahb_htrans,
  input  wire                      ahb_hwrite,
  input  wire [2:0]                ahb_hsize,
  input  wire [31:0]               ahb_hwdata,
  input  wire                      ahb_hready,

  input  wire                      mod_reset,
  input  wire                      mod_config_ack,
  input  wire                      tap_req,
  input  wire [CANCEL_TAPS*48-1:0] tap_word
);

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  // Every formal step holds a rising edge of hclk, of clk_dsp or of both.
  // The flops of a clock take their inputs as they stand in a step with its
  // edge, and show the result from the next step on. Edges in one step are
  // simultaneous, so neither clock sees what the other launches there.
  reg       first      = 1'b1;
  reg       hclk_seen  = 1'b0;
  reg [2:0] dsp_period = 3'd0;

  wire [2:0] dsp_period_now = dsp_period + {2'd0, dsp_edge};

  always @($global_clock) begin
    first <= 1'b0;
    if (hclk_edge)
      hclk_seen <= 1'b1;
    if (hclk_edge)
      dsp_period <= 3'd0;
    else
      dsp_period <= dsp_period_now;
  end

  // Two to four clk_dsp edges per hclk period, in any order. At the nominal
  // clk_dsp that covers hclk from 246 to 491 MHz with any jitter.
  always @(*) begin
    assume (hclk_edge | dsp_edge);
    assume (dsp_period_now <= DSP_MAX);
    if (hclk_edge & hclk_seen)
      assume (dsp_period_now >= DSP_MIN);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  reg       hresetn_last   = 1'b0;
  reg       rst_dsp_n_last = 1'b0;
  reg [3:0] hresetn_low    = 4'd0;
  reg       hresetn_high   = 1'b1;
  reg       hresetn_early  = 1'b1;
  reg [3:0] rst_dsp_low    = 4'd0;

  always @($global_clock) begin
    hresetn_last   <= hresetn;
    rst_dsp_n_last <= rst_dsp_n;
  end

  wire hresetn_change = !first & (hresetn != hresetn_last);
  wire hresetn_fall   = hresetn_change & !hresetn;
  wire hresetn_rise   = hresetn_change & hresetn;

  // hclk edges that take hresetn low, and one that takes it high
  wire [3:0] hresetn_low_now  = hresetn_low + {3'd0, hclk_edge};
  wire       hresetn_high_now = hresetn_high | (hclk_edge & hresetn);

  // hresetn arrives 1250 ps after its hclk edge at the latest, which is at
  // least one clk_dsp period before the next hclk edge.
  wire hresetn_early_now = (hresetn_change ? 1'b0 : hresetn_early) | dsp_edge;

  always @($global_clock) begin
    if (hresetn)
      hresetn_low <= 4'd0;
    else if (hresetn_low_now <= 4'd8)
      hresetn_low <= hresetn_low_now;
    if (!hresetn)
      hresetn_high <= 1'b0;
    else
      hresetn_high <= hresetn_high_now;
    hresetn_early <= hresetn_early_now;
  end

  // clk_dsp edges that take rst_dsp_n low
  wire [3:0] rst_dsp_low_now = rst_dsp_low + {3'd0, dsp_edge};

  always @($global_clock) begin
    if (rst_dsp_n)
      rst_dsp_low <= 4'd0;
    else if (rst_dsp_low_now <= 4'd8)
      rst_dsp_low <= rst_dsp_low_now;
  end

  // Power-up with every reset low, each reset held for its minimum width
  always @(*) begin
    if (first) begin
      assume (!hresetn);
      assume (!rst_dsp_n);
    end
    if (hresetn_rise)
      assume (hresetn_low >= 4'd8);
    if (hresetn_fall)
      assume (hresetn_high);
    if (hclk_edge)
      assume (hresetn_early_now);
    if (!first & rst_dsp_n & !rst_dsp_n_last)
      assume (rst_dsp_low >= 4'd8);
  end

  // ==========================================================================
  // The two copies
  // ==========================================================================

  wire [31:0] hrdata_built,     hrdata_mutant;
  wire        hreadyout_built,  hreadyout_mutant;
  wire        hresp_built,      hresp_mutant;
  wire        mod_req_built,    mod_req_mutant;
  wire [4:0]  mod_word_built,   mod_word_mutant;
  wire        tap_ack_built,    tap_ack_mutant;
  wire        hold_built,       hold_mutant;
  wire [1:0]  decim_built,      decim_mutant;
  wire        swap_built,       swap_mutant;
  wire        coef_write_built, coef_write_mutant;
  wire [7:0]  coef_addr_built,  coef_addr_mutant;
  wire [27:0] coef_data_built,  coef_data_mutant;
  wire [3:0]  word_built,       word_mutant;
  wire        request_built,    request_mutant;
  wire        acknowledge_built, acknowledge_mutant;

  holding_word_pair #(
    .MUTANT      (0),
    .CANCEL_TAPS (CANCEL_TAPS)
  ) built (
    .hclk            (hclk_edge),
    .clk_dsp         (dsp_edge),
    .hresetn         (hresetn),
    .rst_dsp_n       (rst_dsp_n),
    .rst_mod_n       (rst_mod_n),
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
    .mod_reset       (mod_reset),
    .mod_config_req  (mod_req_built),
    .mod_config_word (mod_word_built),
    .mod_config_ack  (mod_config_ack),
    .tap_req         (tap_req),
    .tap_word        (tap_word),
    .tap_ack         (tap_ack_built),
    .cfg_hold        (hold_built),
    .cfg_decim       (decim_built),
    .cfg_iq_swap     (swap_built),
    .coef_write      (coef_write_built),
    .coef_addr       (coef_addr_built),
    .coef_data       (coef_data_built),
    .holding_word    (word_built),
    .request         (request_built),
    .acknowledge     (acknowledge_built)
  );

  holding_word_pair #(
    .MUTANT      (1),
    .CANCEL_TAPS (CANCEL_TAPS)
  ) mutant (
    .hclk            (hclk_edge),
    .clk_dsp         (dsp_edge),
    .hresetn         (hresetn),
    .rst_dsp_n       (rst_dsp_n),
    .rst_mod_n       (rst_mod_n),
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
    .mod_reset       (mod_reset),
    .mod_config_req  (mod_req_mutant),
    .mod_config_word (mod_word_mutant),
    .mod_config_ack  (mod_config_ack),
    .tap_req         (tap_req),
    .tap_word        (tap_word),
    .tap_ack         (tap_ack_mutant),
    .cfg_hold        (hold_mutant),
    .cfg_decim       (decim_mutant),
    .cfg_iq_swap     (swap_mutant),
    .coef_write      (coef_write_mutant),
    .coef_addr       (coef_addr_mutant),
    .coef_data       (coef_data_mutant),
    .holding_word    (word_mutant),
    .request         (request_mutant),
    .acknowledge     (acknowledge_mutant)
  );

  // ==========================================================================
  // Where the specification fixes the outputs
  // ==========================================================================

  // Power-up ends with the first hclk edge that takes hresetn high
  reg settled = 1'b0;

  always @($global_clock) begin
    if (hclk_edge & hresetn)
      settled <= 1'b1;
  end

  // The clk_mod side is not modelled. It is held in reset through power-up,
  // and its handshake outputs settle within three hclk edges, because its
  // synchronizers start from any state like those of the pair.
  always @(*) begin
    if (!settled)
      assume (!rst_mod_n);
    if (!settled & (hresetn_low >= 4'd3)) begin
      assume (mod_reset);
      assume (!tap_req);
      assume (!mod_config_ack);
    end
  end

  // HRDATA is defined from the OKAY cycle of the first read
  reg read_phase    = 1'b0;
  reg hrdata_loaded = 1'b0;

  always @($global_clock) begin
    if (hclk_edge & !hresetn)
      read_phase <= 1'b0;
    else if (hclk_edge & hreadyout_built)
      read_phase <= ahb_hsel & ahb_htrans[1] & ahb_hready & ~ahb_hwrite;
  end

  wire read_okay = read_phase & hreadyout_built & ~hresp_built;

  always @($global_clock) begin
    if (read_okay)
      hrdata_loaded <= 1'b1;
  end

  // The CANCEL word is defined in both copies from the first send
  reg mod_req_start = 1'b0;
  reg mod_sent      = 1'b0;

  always @($global_clock) begin
    if (!settled)
      mod_req_start <= mod_req_built;
    else if (mod_req_built != mod_req_start)
      mod_sent <= 1'b1;
  end

  // hresetn again after power-up
  reg reset_again = 1'b0;

  always @($global_clock) begin
    if (settled & hresetn_fall)
      reset_again <= 1'b1;
  end

  wire cfg_same = (hold_built == hold_mutant) & (decim_built == decim_mutant) & (swap_built == swap_mutant);

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(*) begin
    if (settled) begin
      assert (hreadyout_built == hreadyout_mutant);
      assert (hresp_built == hresp_mutant);
      if (hrdata_loaded | read_okay)
        assert (hrdata_built == hrdata_mutant);

      assert (mod_req_built == mod_req_mutant);
      assert (tap_ack_built == tap_ack_mutant);
      if (mod_sent)
        assert (mod_word_built == mod_word_mutant);

      assert (coef_write_built == coef_write_mutant);
      if (coef_write_built)
        assert ({coef_addr_built, coef_data_built} == {coef_addr_mutant, coef_data_mutant});

      assert (cfg_same);
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  always @(*) begin
    if (settled) begin
      cover (swap_built & !hold_built & (decim_built == 2'd1));
      cover (read_okay & (hrdata_built == 32'h0000_000a));
      cover (coef_write_built);
      cover (reset_again & (word_built != word_mutant) & (request_built != acknowledge_built));
      cover (reset_again & (word_built != word_mutant) & !hold_built);
    end
  end

endmodule
