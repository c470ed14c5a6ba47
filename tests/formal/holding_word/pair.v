// ----------------------------------------------------------------------------
// pair.v : register file and clk_dsp receiver, one copy
// ----------------------------------------------------------------------------

module holding_word_pair #(
  parameter MUTANT      = 0,
  parameter CANCEL_TAPS = 3
) (
  input  wire                      hclk,
  input  wire                      clk_dsp,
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
  output wire [31:0]               ahb_hrdata,
  output wire                      ahb_hreadyout,
  output wire                      ahb_hresp,

  input  wire                      mod_reset,
  output wire                      mod_config_req,
  output wire [4:0]                mod_config_word,
  input  wire                      mod_config_ack,
  input  wire                      tap_req,
  input  wire [CANCEL_TAPS*48-1:0] tap_word,
  output wire                      tap_ack,

  output wire                      cfg_hold,
  output wire [1:0]                cfg_decim,
  output wire                      cfg_iq_swap,
  output wire                      coef_write,
  output wire [7:0]                coef_addr,
  output wire [27:0]               coef_data,
  output wire [3:0]                holding_word,
  output wire                      request,
  output wire                      acknowledge
);

  wire        dsp_reset;
  wire        dsp_config_req;
  wire [3:0]  dsp_config_word;
  wire        dsp_config_ack;
  wire        coef_req;
  wire [35:0] coef_word;
  wire        coef_ack;
  wire        coef_refused;
  reg         held;

  assign holding_word = dsp_config_word;
  assign request      = dsp_config_req;
  assign acknowledge  = dsp_config_ack;

  dfe_reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .reset_n   (rst_dsp_n),
    .test_mode (1'b0),
    .reset     (dsp_reset)
  );

  // ==========================================================================
  // hclk side, as built or with the mutant
  // ==========================================================================

  generate
    if (MUTANT) begin : g_regs
      dfe_ahb_regs_mutant #(
        .CANCEL_TAPS (CANCEL_TAPS)
      ) u_regs (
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
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .rst_mod_n       (rst_mod_n),
        .rst_dsp_n       (rst_dsp_n),
        .mod_reset       (mod_reset),
        .dsp_reset       (dsp_reset),
        .mod_config_req  (mod_config_req),
        .mod_config_word (mod_config_word),
        .mod_config_ack  (mod_config_ack),
        .tap_req         (tap_req),
        .tap_word        (tap_word),
        .tap_ack         (tap_ack),
        .dsp_config_req  (dsp_config_req),
        .dsp_config_word (dsp_config_word),
        .dsp_config_ack  (dsp_config_ack),
        .coef_req        (coef_req),
        .coef_word       (coef_word),
        .coef_ack        (coef_ack),
        .coef_refused    (coef_refused)
      );
    end else begin : g_regs
      dfe_ahb_regs #(
        .CANCEL_TAPS (CANCEL_TAPS)
      ) u_regs (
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
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .rst_mod_n       (rst_mod_n),
        .rst_dsp_n       (rst_dsp_n),
        .mod_reset       (mod_reset),
        .dsp_reset       (dsp_reset),
        .mod_config_req  (mod_config_req),
        .mod_config_word (mod_config_word),
        .mod_config_ack  (mod_config_ack),
        .tap_req         (tap_req),
        .tap_word        (tap_word),
        .tap_ack         (tap_ack),
        .dsp_config_req  (dsp_config_req),
        .dsp_config_word (dsp_config_word),
        .dsp_config_ack  (dsp_config_ack),
        .coef_req        (coef_req),
        .coef_word       (coef_word),
        .coef_ack        (coef_ack),
        .coef_refused    (coef_refused)
      );
    end
  endgenerate

  // ==========================================================================
  // clk_dsp side
  // ==========================================================================

  dfe_dsp_config u_dsp_config (
    .clk          (clk_dsp),
    .reset        (dsp_reset),
    .hresetn      (hresetn),
    .scan_en      (1'b0),
    .config_req   (dsp_config_req),
    .config_word  (dsp_config_word),
    .config_ack   (dsp_config_ack),
    .cfg_hold     (cfg_hold),
    .cfg_decim    (cfg_decim),
    .cfg_iq_swap  (cfg_iq_swap),
    .coef_req     (coef_req),
    .coef_word    (coef_word),
    .coef_ack     (coef_ack),
    .coef_refused (coef_refused),
    .held         (held),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data)
  );

  // Hold flop of dfe_channel_filter, the only filter state the receiver reads
  always @(posedge clk_dsp) begin
    if (dsp_reset)
      held <= 1'b1;
    else
      held <= cfg_hold;
  end

endmodule
