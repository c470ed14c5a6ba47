// ----------------------------------------------------------------------------
// dfe_ahb_regs.v : AHB-Lite slave and register file
// ----------------------------------------------------------------------------

module dfe_ahb_regs #(
  parameter CANCEL_TAPS = 3
) (
  input  wire                      clk,
  input  wire                      hresetn,
  input  wire                      scan_en,

  input  wire                      ahb_hsel,
  input  wire [11:0]               ahb_haddr,
  input  wire [1:0]                ahb_htrans,
  input  wire                      ahb_hwrite,
  input  wire [2:0]                ahb_hsize,
  input  wire [31:0]               ahb_hwdata,
  input  wire                      ahb_hready,
  output reg  [31:0]               ahb_hrdata,
  output reg                       ahb_hreadyout,
  output reg                       ahb_hresp,

  input  wire                      rst_mod_n,
  input  wire                      rst_dsp_n,
  input  wire                      mod_reset,
  input  wire                      dsp_reset,

  output reg                       mod_config_req,
  output reg  [4:0]                mod_config_word,
  input  wire                      mod_config_ack,
  input  wire                      tap_req,
  input  wire [CANCEL_TAPS*48-1:0] tap_word,
  output wire                      tap_ack,

  output reg                       dsp_config_req,
  output reg  [3:0]                dsp_config_word,
  input  wire                      dsp_config_ack,
  output reg                       coef_req,
  output reg  [35:0]               coef_word,
  input  wire                      coef_ack,
  input  wire                      coef_refused
);

  localparam [31:0] ID_VALUE = 32'h4D44_4645;
  localparam [9:0]  TAP_END  = 10'd4 + 2 * CANCEL_TAPS;

  localparam [2:0] IDLE        = 3'd0;
  localparam [2:0] FIRST       = 3'd1;
  localparam [2:0] SETTLE      = 3'd2;
  localparam [2:0] ACCESS      = 3'd3;
  localparam [2:0] COEF_WAIT   = 3'd4;
  localparam [2:0] ERROR_FIRST = 3'd5;

  // ==========================================================================
  // Fast-domain reset status
  // ==========================================================================

  reg  mod_status;
  reg  dsp_status;
  wire mod_status_sync;
  wire dsp_status_sync;
  wire mod_reset_sync;
  wire dsp_reset_sync;
  wire mod_in_reset;
  wire dsp_in_reset;
  reg  mod_in_reset_seen;
  reg  dsp_in_reset_seen;

  // Set at once by the raw port reset. These flops feed only their
  // synchronizers, because an asynchronous set reaching the state, HREADYOUT
  // and HRESP flops directly could leave them disagreeing after one edge.
  always @(posedge clk or negedge rst_mod_n) begin
    if (!rst_mod_n)
      mod_status <= 1'b1;
    else
      mod_status <= 1'b0;
  end

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n)
      dsp_status <= 1'b1;
    else
      dsp_status <= 1'b0;
  end

  dfe_sync #(.STAGES(2)) u_mod_status_sync (.clk(clk), .reset(1'b0), .d(mod_status), .q(mod_status_sync));
  dfe_sync #(.STAGES(2)) u_dsp_status_sync (.clk(clk), .reset(1'b0), .d(dsp_status), .q(dsp_status_sync));
  dfe_sync #(.STAGES(2)) u_mod_reset_sync  (.clk(clk), .reset(1'b0), .d(mod_reset),  .q(mod_reset_sync));
  dfe_sync #(.STAGES(2)) u_dsp_reset_sync  (.clk(clk), .reset(1'b0), .d(dsp_reset),  .q(dsp_reset_sync));

  // The port flag covers the assertion, the domain's own reset covers its release
  assign mod_in_reset = mod_status_sync | mod_reset_sync;
  assign dsp_in_reset = dsp_status_sync | dsp_reset_sync;

  always @(posedge clk) begin
    mod_in_reset_seen <= mod_in_reset;
    dsp_in_reset_seen <= dsp_in_reset;
  end

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  reg  [2:0]  state;
  reg  [9:0]  word_address;
  reg         write;
  reg         size_ok;
  reg  [31:0] write_data;
  reg  [1:0]  tap_fresh;
  reg  [31:0] read_value;

  wire accept;
  wire select_id;
  wire select_ctrl;
  wire select_cancel;
  wire select_status;
  wire select_tap;
  wire select_coef;
  wire mod_access;
  wire dsp_access;
  wire domain_in_reset;

  assign accept = (state == IDLE) & ahb_hsel & ahb_htrans[1] & ahb_hready;

  // Address phase
  always @(posedge clk) begin
    if (state == IDLE) begin
      word_address <= ahb_haddr[11:2];
      write        <= ahb_hwrite;
      size_ok      <= (ahb_hsize == 3'b010);
    end
  end

  // Data phase
  always @(posedge clk) begin
    if (state == FIRST)
      write_data <= ahb_hwdata;
  end

  // Address decode
  assign select_id       = (word_address == 10'd0);
  assign select_ctrl     = (word_address == 10'd1);
  assign select_cancel   = (word_address == 10'd2);
  assign select_status   = (word_address == 10'd3);
  assign select_tap      = (word_address >= 10'd4) & (word_address < TAP_END);
  assign select_coef     = (word_address[9:8] == 2'b01);
  assign mod_access      = select_cancel | select_tap;
  assign dsp_access      = select_ctrl | select_coef;
  assign domain_in_reset = mod_access ? mod_in_reset : dsp_in_reset;

  // ==========================================================================
  // Registers and configuration handshakes
  // ==========================================================================

  reg        hold;
  reg  [1:0] decim;
  reg        iq_swap;
  reg        freeze;
  reg  [3:0] step;
  reg        mod_resend;
  reg        dsp_resend;
  reg        coef_ack_seen;
  reg        coef_refused_seen;
  reg        bus_error;

  wire       mod_config_ack_sync;
  wire       dsp_config_ack_sync;
  wire       coef_ack_sync;
  wire       mod_busy;
  wire       dsp_busy;
  wire       coef_busy;
  wire       ctrl_bad;
  wire       cancel_go;
  wire       ctrl_go;
  wire       coef_go;
  wire       mod_send;
  wire       dsp_send;

  dfe_sync #(.STAGES(2)) u_mod_ack_sync  (.clk(clk), .reset(1'b0), .d(mod_config_ack), .q(mod_config_ack_sync));
  dfe_sync #(.STAGES(2)) u_dsp_ack_sync  (.clk(clk), .reset(1'b0), .d(dsp_config_ack), .q(dsp_config_ack_sync));
  dfe_sync #(.STAGES(2)) u_coef_ack_sync (.clk(clk), .reset(1'b0), .d(coef_ack),       .q(coef_ack_sync));

  assign mod_busy  = (mod_config_req != mod_config_ack_sync);
  assign dsp_busy  = (dsp_config_req != dsp_config_ack_sync);
  assign coef_busy = (coef_req != coef_ack_seen);

  assign ctrl_bad  = (write_data[2:1] == 2'b11) | ((write_data[2:1] != decim) & ~hold);

  assign cancel_go = (state == ACCESS) & write & select_cancel & ~mod_in_reset & ~mod_busy;
  assign ctrl_go   = (state == ACCESS) & write & select_ctrl & ~dsp_in_reset & ~ctrl_bad & ~dsp_busy;
  assign coef_go   = (state == ACCESS) & write & select_coef & ~dsp_in_reset & ~dsp_busy & ~dsp_resend & ~coef_busy;

  // A write sends the whole word, so it also serves as the resend
  assign mod_send  = hresetn & (cancel_go | (mod_resend & ~mod_busy & ~mod_in_reset));
  assign dsp_send  = hresetn & (ctrl_go | (dsp_resend & ~dsp_busy & ~dsp_in_reset));

  // CANCEL
  always @(posedge clk) begin
    if (!hresetn) begin
      freeze <= 1'b0;
      step   <= 4'd8;
    end else if (cancel_go) begin
      freeze <= write_data[0];
      step   <= write_data[7:4];
    end
  end

  // CTRL
  always @(posedge clk) begin
    if (!hresetn) begin
      hold  <= 1'b1;
      decim <= 2'd0;
    end else if (ctrl_go) begin
      hold  <= write_data[0];
      decim <= write_data[2:1];
    end
  end

  // CTRL IQ_SWAP (release 1.1): no rule refuses it, so it follows every
  // CTRL write that ends OKAY
  always @(posedge clk) begin
    if (!hresetn)
      iq_swap <= 1'b0;
    else if (ctrl_go)
      iq_swap <= write_data[3];
  end

  // Resend after hresetn and after each fast reset
  always @(posedge clk) begin
    if (!hresetn)
      mod_resend <= 1'b1;
    else if (mod_send)
      mod_resend <= 1'b0;
    else if (mod_in_reset_seen & ~mod_in_reset)
      mod_resend <= 1'b1;
  end

  always @(posedge clk) begin
    if (!hresetn)
      dsp_resend <= 1'b1;
    else if (dsp_send)
      dsp_resend <= 1'b0;
    else if (dsp_in_reset_seen & ~dsp_in_reset)
      dsp_resend <= 1'b1;
  end

  // Holding registers, stable until the acknowledge returns
  always @(posedge clk) begin
    if (mod_send)
      mod_config_word <= cancel_go ? {write_data[7:4], write_data[0]} : {step, freeze};
  end

  always @(posedge clk) begin
    if (dsp_send)
      dsp_config_word <= ctrl_go ? write_data[3:0] : {iq_swap, decim, hold};
  end

  always @(posedge clk) begin
    if (coef_go)
      coef_word <= {word_address[7:0], write_data[29:16], write_data[13:0]};
  end

  // Request toggles
  always @(posedge clk) begin
    if (!hresetn) begin
      mod_config_req <= 1'b0;
      dsp_config_req <= 1'b0;
      coef_req       <= 1'b0;
    end else begin
      if (mod_send)
        mod_config_req <= ~mod_config_req;
      if (dsp_send)
        dsp_config_req <= ~dsp_config_req;
      if (coef_go)
        coef_req <= ~coef_req;
    end
  end

  // Coefficient result, held in clk_dsp until the next request
  always @(posedge clk) begin
    coef_ack_seen <= coef_ack_sync;
  end

  always @(posedge clk) begin
    if (coef_ack_sync != coef_ack_seen)
      coef_refused_seen <= coef_refused;
  end

  // ==========================================================================
  // Tap read-back
  // ==========================================================================

  wire                      tap_req_sync;
  wire                      tap_capture;
  wire                      tap_clk;
  reg                       tap_seen;
  reg  [CANCEL_TAPS*48-1:0] tap_copy;
  wire [23:0]               tap_value [0:2*CANCEL_TAPS-1];
  reg  [23:0]               tap_selected;
  integer                   j;

  dfe_sync #(.STAGES(2)) u_tap_req_sync (.clk(clk), .reset(1'b0), .d(tap_req), .q(tap_req_sync));

  always @(posedge clk) begin
    tap_seen <= tap_req_sync;
  end

  assign tap_ack     = tap_seen;
  assign tap_capture = (tap_req_sync != tap_seen);

  dfe_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_capture),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always @(posedge tap_clk) begin
    tap_copy <= tap_word;
  end

  genvar k;
  generate
    for (k = 0; k < CANCEL_TAPS; k = k + 1) begin : g_tap
      assign tap_value[2*k]   = tap_copy[k*24 +: 24];
      assign tap_value[2*k+1] = tap_copy[CANCEL_TAPS*24 + k*24 +: 24];
    end
  endgenerate

  always @(*) begin
    tap_selected = 24'd0;
    for (j = 0; j < 2 * CANCEL_TAPS; j = j + 1)
      if (word_address[3:0] == j + 4)
        tap_selected = tap_value[j];
  end

  // A read waits for the second refresh of the copy after its address phase,
  // because the first refresh may carry a snapshot taken before it.
  always @(posedge clk) begin
    if (state == IDLE)
      tap_fresh <= 2'd0;
    else if (tap_capture & (tap_fresh != 2'd2))
      tap_fresh <= tap_fresh + 2'd1;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always @(*) begin
    read_value = 32'd0;
    if (select_id)
      read_value = ID_VALUE;
    if (select_ctrl)
      read_value = {28'd0, iq_swap, decim, hold};
    if (select_cancel)
      read_value = {24'd0, step, 3'd0, freeze};
    if (select_status)
      read_value = {29'd0, bus_error, dsp_in_reset, mod_in_reset};
    if (select_tap)
      read_value = {{8{tap_selected[23]}}, tap_selected};
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  reg  [2:0] next_state;
  reg        respond;
  reg        fail;

  always @(*) begin
    next_state = state;
    respond    = 1'b0;
    fail       = 1'b0;
    case (state)
      IDLE: begin
        if (accept)
          next_state = FIRST;
      end
      FIRST: begin
        if (~size_ok)
          fail = 1'b1;
        else if (mod_access | dsp_access)
          next_state = SETTLE;
        else
          respond = 1'b1;
      end
      SETTLE: begin
        next_state = ACCESS;
      end
      ACCESS: begin
        if (domain_in_reset)
          fail = 1'b1;
        else if (write & select_ctrl)
          fail = ctrl_bad;
        if (~domain_in_reset & write) begin
          if (select_ctrl)
            respond = ctrl_go;
          else if (select_cancel)
            respond = cancel_go;
          else if (select_coef)
            next_state = coef_go ? COEF_WAIT : ACCESS;
          else
            respond = 1'b1;
        end
        if (~domain_in_reset & ~write)
          respond = ~select_tap | (tap_fresh == 2'd2);
      end
      COEF_WAIT: begin
        if (dsp_in_reset)
          fail = 1'b1;
        else if (~coef_busy)
          fail = coef_refused_seen;
        if (~dsp_in_reset & ~coef_busy)
          respond = ~coef_refused_seen;
      end
      ERROR_FIRST: begin
        next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
    if (fail)
      next_state = ERROR_FIRST;
    else if (respond)
      next_state = IDLE;
  end

  always @(posedge clk) begin
    if (!hresetn)
      state <= IDLE;
    else
      state <= next_state;
  end

  // Registered response
  always @(posedge clk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= (next_state == IDLE);
      ahb_hresp     <= fail | (state == ERROR_FIRST);
    end
  end

  // STATUS BUS_ERROR (release 2.1). The set is ahb_hresp's own D term, so
  // the flag is set on the edge on which ahb_hresp rises. The clear is the
  // OKAY edge of an accepted word write to STATUS, and the set wins.
  wire bus_error_set;
  wire bus_error_clear;

  assign bus_error_set   = fail | (state == ERROR_FIRST);
  assign bus_error_clear = (state == FIRST) & size_ok & write & select_status & ahb_hwdata[2];

  always @(posedge clk) begin
    if (!hresetn)
      bus_error <= 1'b0;
    else if (bus_error_set)
      bus_error <= 1'b1;
    else if (bus_error_clear)
      bus_error <= 1'b0;
  end

  // Load only for a read that ends OKAY. Writes, ERROR responses and the
  // edge that samples hresetn low leave the last read value on the bus.
  always @(posedge clk) begin
    if (respond & ~write & hresetn)
      ahb_hrdata <= read_value;
  end

endmodule
