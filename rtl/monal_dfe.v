// ----------------------------------------------------------------------------
// monal_dfe.v : sigma-delta ADC digital back end, top level
// ----------------------------------------------------------------------------

module monal_dfe #(
  parameter CANCEL_TAPS = 3
) (
  input  wire        clk_mod,
  input  wire        rst_mod_n,
  input  wire [3:0]  mod_i0,
  input  wire [3:0]  mod_q0,
  input  wire [3:0]  mod_i1,
  input  wire [3:0]  mod_q1,

  input  wire        clk_dsp,
  input  wire        rst_dsp_n,
  output wire [15:0] out_i,
  output wire [15:0] out_q,
  output wire        out_valid,

  input  wire        hclk,
  input  wire        hresetn,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,

  input  wire        scan_clk,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        test_occ_sel,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  wire mod_clk;
  wire dsp_clk;
  wire ahb_clk;
  wire mod_reset;
  wire dsp_reset;

  dfe_occ #(
    .SELECT_VALUE (0)
  ) u_occ_mod (
    .clk_in       (clk_mod),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .clk_out      (mod_clk)
  );

  dfe_occ #(
    .SELECT_VALUE (1)
  ) u_occ_dsp (
    .clk_in       (clk_dsp),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .clk_out      (dsp_clk)
  );

  dfe_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ahb_clk)
  );

  dfe_reset_sync u_rst_mod (
    .clk       (mod_clk),
    .reset_n   (rst_mod_n),
    .test_mode (test_mode),
    .reset     (mod_reset)
  );

  dfe_reset_sync u_rst_dsp (
    .clk       (dsp_clk),
    .reset_n   (rst_dsp_n),
    .test_mode (test_mode),
    .reset     (dsp_reset)
  );

  // ==========================================================================
  // Modulator path and FIFO
  // ==========================================================================

  wire                      cfg_freeze;
  wire [3:0]                cfg_step;
  wire [CANCEL_TAPS*24-1:0] taps_re;
  wire [CANCEL_TAPS*24-1:0] taps_im;
  wire                      mod_valid;
  wire [13:0]               mod_out_i;
  wire [13:0]               mod_out_q;
  wire                      fifo_pop;
  wire                      fifo_valid;
  wire [27:0]               fifo_data;
  wire                      fifo_flush;

  dfe_mod_path #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) u_mod_path (
    .clk        (mod_clk),
    .reset      (mod_reset),
    .scan_en    (scan_en),
    .mod_i0     (mod_i0),
    .mod_q0     (mod_q0),
    .mod_i1     (mod_i1),
    .mod_q1     (mod_q1),
    .cfg_freeze (cfg_freeze),
    .cfg_step   (cfg_step),
    .taps_re    (taps_re),
    .taps_im    (taps_im),
    .out_valid  (mod_valid),
    .out_i      (mod_out_i),
    .out_q      (mod_out_q)
  );

  dfe_async_fifo u_fifo (
    .wr_clk   (mod_clk),
    .wr_reset (mod_reset),
    .wr_valid (mod_valid),
    .wr_data  ({mod_out_i, mod_out_q}),
    .rd_clk   (dsp_clk),
    .rd_reset (dsp_reset),
    .rd_pop   (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_flush (fifo_flush)
  );

  // ==========================================================================
  // Channel filter
  // ==========================================================================

  wire        cfg_hold;
  wire [1:0]  cfg_decim;
  wire        cfg_iq_swap;
  wire        held;
  wire        coef_write;
  wire [7:0]  coef_addr;
  wire [27:0] coef_data;

  dfe_channel_filter u_channel (
    .clk        (dsp_clk),
    .reset      (dsp_reset),
    .scan_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .fifo_flush (fifo_flush),
    .cfg_hold   (cfg_hold),
    .cfg_decim  (cfg_decim),
    .cfg_iq_swap(cfg_iq_swap),
    .held       (held),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  // ==========================================================================
  // AHB-Lite registers and crossings
  // ==========================================================================

  wire                      mod_config_req;
  wire [4:0]                mod_config_word;
  wire                      mod_config_ack;
  wire                      tap_req;
  wire [CANCEL_TAPS*48-1:0] tap_word;
  wire                      tap_ack;
  wire                      dsp_config_req;
  wire [3:0]                dsp_config_word;
  wire                      dsp_config_ack;
  wire                      coef_req;
  wire [35:0]               coef_word;
  wire                      coef_ack;
  wire                      coef_refused;

  dfe_ahb_regs #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) u_regs (
    .clk             (ahb_clk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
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

  dfe_mod_config #(
    .CANCEL_TAPS (CANCEL_TAPS)
  ) u_mod_config (
    .clk         (mod_clk),
    .hresetn     (hresetn),
    .scan_en     (scan_en),
    .config_req  (mod_config_req),
    .config_word (mod_config_word),
    .config_ack  (mod_config_ack),
    .cfg_freeze  (cfg_freeze),
    .cfg_step    (cfg_step),
    .taps_re     (taps_re),
    .taps_im     (taps_im),
    .tap_req     (tap_req),
    .tap_word    (tap_word),
    .tap_ack     (tap_ack)
  );

  dfe_dsp_config u_dsp_config (
    .clk          (dsp_clk),
    .reset        (dsp_reset),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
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

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
