// ----------------------------------------------------------------------------
// test_sequences.svh : register helpers and the bench runs
// ----------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_CANCEL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TAP    = 12'h010;
  localparam logic [11:0] ADDR_COEF   = 12'h400;

  localparam logic [31:0] ID_VALUE     = 32'h4D44_4645;
  localparam logic [31:0] CTRL_RESET   = 32'h0000_0001;
  localparam logic [31:0] CANCEL_RESET = 32'h0000_0080;

  // Outputs may still appear this long after a hold or a reset is applied
  localparam real HOLD_STOP_NS = 30.0;
  localparam real DSP_STOP_NS  = 10.0;
  localparam real MOD_STOP_NS  = 40.0;

  // --------------------------------------------------------------------------
  // Bench view of the registers
  // --------------------------------------------------------------------------

  logic [31:0] ctrl_shadow;
  logic [31:0] cancel_shadow;
  bit          filter_running;

  initial begin
    ctrl_shadow = CTRL_RESET;
    cancel_shadow = CANCEL_RESET;
    filter_running = 1'b0;
  end

  function automatic logic [31:0] ctrl_word(bit hold, int code);
    return {29'd0, code[1:0], hold};
  endfunction

  function automatic logic [31:0] ctrl_swap_word(bit hold, int code, bit swap);
    return {28'd0, swap, code[1:0], hold};
  endfunction

  function automatic logic [31:0] cancel_word(bit freeze, int step);
    return {24'd0, step[3:0], 3'd0, freeze};
  endfunction

  function automatic logic [31:0] coef_word(int real_part, int imag_part);
    return {2'b00, imag_part[13:0], 2'b00, real_part[13:0]};
  endfunction

  // A release restarts the engines, so the first word can be any word close
  // to the one being written now
  function automatic void search_after_release(int later_edges);
    int first;
    int last;
    first = word_at_edge(epoch_edge) - 8;
    last = word_at_edge(epoch_edge + later_edges) + 4;
    if (last < 16)
      last = 16;
    check_search(first, last);
  endfunction

  function automatic void apply_ctrl(logic [31:0] value);
    bit was_held;
    was_held = ctrl_shadow[0];
    ctrl_shadow = {28'd0, value[3:0]};
    if (was_held && !value[0]) begin
      decimation = 4 << value[2:1];
      filter_running = 1'b1;
      if (rst_dsp_n)
        search_after_release(24);
    end
    else if (!was_held && value[0]) begin
      filter_running = 1'b0;
      check_stop(HOLD_STOP_NS);
    end
  endfunction

  // Bank and register updates of the transfers that ended OKAY, in order
  function automatic void apply_transfers();
    for (int t = 0; t < xfer_count; t++) begin
      if (xfer_resp[t] == RESP_OKAY && xfer_write[t] && xfer_select[t] && xfer_trans[t][1] &&
          xfer_size[t] == 3'd2) begin
        logic [11:0] word;
        word = {xfer_addr[t][11:2], 2'b00};
        if (word == ADDR_CTRL)
          apply_ctrl(xfer_wdata[t]);
        else if (word == ADDR_CANCEL)
          cancel_shadow = {24'd0, xfer_wdata[t][7:4], 3'd0, xfer_wdata[t][0]};
        else if (word >= ADDR_COEF && word < 12'h800) begin
          coef_re[word[9:2]] = sign_extend14(xfer_wdata[t][13:0]);
          coef_im[word[9:2]] = sign_extend14(xfer_wdata[t][29:16]);
        end
      end
    end
  endfunction

  task automatic run_and_apply();
    ahb_run();
    apply_transfers();
  endtask

  // --------------------------------------------------------------------------
  // Register access helpers
  // --------------------------------------------------------------------------

  task automatic write_ctrl(bit hold, int code, int expect_resp = RESP_OKAY);
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(hold, code), expect_resp);
    run_and_apply();
  endtask

  task automatic write_ctrl_swap(bit hold, int code, bit swap, int expect_resp = RESP_OKAY);
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(hold, code, swap), expect_resp);
    run_and_apply();
  endtask

  task automatic write_cancel(bit freeze, int step, int expect_resp = RESP_OKAY);
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(freeze, step), expect_resp);
    run_and_apply();
  endtask

  task automatic read_registers();
    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b0, 32'd0, RESP_OKAY);
    ahb_run();
  endtask

  task automatic wait_status(logic [1:0] want);
    logic [31:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(ADDR_STATUS, value);
      if (value[31:3] != 0)
        fail($sformatf("STATUS reads 0x%08h", value));
      if (value[1:0] == want)
        return;
    end
    fail($sformatf("STATUS did not reach %b", want));
  endtask

  // Coefficient writes run back to back, up to a list at a time
  task automatic write_coefs(int first, int last, int expect_resp = RESP_OKAY);
    int n;
    n = first;
    while (n <= last) begin
      xfer_clear();
      while (n <= last && xfer_count < 32) begin
        xfer_add(ADDR_COEF + 12'(4 * n), 1'b1, coef_word(next_re[n], next_im[n]), expect_resp);
        n = n + 1;
      end
      run_and_apply();
    end
  endtask

  int next_re [MAX_TAPS];
  int next_im [MAX_TAPS];

  task automatic prepare_file_coefs(int decim);
    logic [31:0] words [MAX_TAPS];
    for (int n = 0; n < MAX_TAPS; n++)
      words[n] = 32'd0;
    $readmemh($sformatf("tests/cases/channel_coef_d%0d.hex", decim), words);
    for (int n = 0; n < MAX_TAPS; n++) begin
      next_re[n] = sign_extend14(words[n][13:0]);
      next_im[n] = sign_extend14(words[n][29:16]);
    end
  endtask

  // Full complex coefficients reach every product in the engines. Every
  // seventh one is large, so that some outputs saturate.
  function automatic void prepare_random_coefs(int first, int last);
    for (int n = first; n <= last; n++) begin
      int limit;
      limit = (n % 7 == 3) ? 8191 : 700;
      next_re[n] = random_below(2 * limit + 1) - limit;
      next_im[n] = random_below(2 * limit + 1) - limit;
    end
  endfunction

  // A tap read must show the model's tap as it stood on an edge between the
  // address phase and the OKAY cycle. One edge more on the early side covers
  // a clk_mod edge that coincides with the hclk edge, and one more a release
  // one edge late (phase 3).
  task automatic check_taps(string expected_name);
    xfer_clear();
    for (int k = 0; k < CANCEL_TAPS; k++) begin
      xfer_add_read(ADDR_TAP + 12'(8 * k), RESP_OKAY);
      xfer_add_read(ADDR_TAP + 12'(8 * k + 4), RESP_OKAY);
    end
    ahb_run();
    for (int t = 0; t < xfer_count; t++) begin
      int  tap;
      bit  imaginary;
      bit  found;
      logic [31:0] value;
      tap = t / 2;
      imaginary = t % 2;
      value = xfer_rdata[t];
      found = 1'b0;
      if (value[31:24] != {8{value[23]}})
        fail($sformatf("TAP%0d word 0x%08h is not sign-extended", tap, value));
      if (expected_name == "zero")
        found = value == 32'd0;
      else begin
        int late;
        late = epoch_phase == 3 || epoch_phase < 0;
        for (int e = xfer_address_edge[t] - 1 - late; e <= xfer_end_edge[t]; e++) begin
          if (e >= 0 && e < tap_count && tap_part(e, tap, imaginary) == value[23:0])
            found = 1'b1;
        end
        if (xfer_end_edge[t] >= tap_count)
          fail("tap read beyond the tap file");
      end
      if (xfer_resp[t] == RESP_OKAY && !found && expected_name == "zero")
        fail($sformatf("TAP%0d_%s = 0x%06h, expected 0 after a clk_mod reset with FREEZE 1", tap,
                       imaginary ? "IM" : "RE", value[23:0]));
      else if (xfer_resp[t] == RESP_OKAY && !found)
        fail($sformatf("TAP%0d_%s = 0x%06h matches no model tap between epoch edges %0d and %0d",
                       tap, imaginary ? "IM" : "RE", value[23:0], xfer_address_edge[t], xfer_end_edge[t]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Fast resets change well inside a cycle of their own clock
  task automatic set_mod_reset(bit level);
    @(posedge clk_mod);
    #(mod_period * (0.3 + 0.004 * random_below(100)));
    rst_mod_n = level;
  endtask

  task automatic set_dsp_reset(bit level);
    @(posedge clk_dsp);
    #(dsp_period * (0.3 + 0.004 * random_below(100)));
    rst_dsp_n = level;
  endtask

  // hresetn is synchronous, so it changes in the bus drive slot
  task automatic set_ahb_reset(bit level);
    @(posedge hclk);
    #(AHB_SKEW);
    if (level)
      hresetn = 1'b1;
    else
      drop_ahb_reset();
  endtask

  // In the drive slot after an edge
  function automatic void drop_ahb_reset();
    hresetn = 1'b0;
    void'(swap_change($realtime, 1'b0));
    ctrl_shadow = CTRL_RESET;
    cancel_shadow = CANCEL_RESET;
    bus_error_flag = 1'b0;
    if (filter_running)
      check_stop(HOLD_STOP_NS);
    filter_running = 1'b0;
  endfunction

  task automatic pulse_ahb_reset(int cycles);
    set_ahb_reset(1'b0);
    repeat (cycles - 1) @(posedge hclk);
    #(AHB_SKEW);
  endtask

  always @(negedge rst_mod_n) begin
    if (output_check_on && filter_running)
      check_stop(MOD_STOP_NS);
  end

  always @(negedge rst_dsp_n) begin
    if (output_check_on)
      check_stop(DSP_STOP_NS);
  end

  always @(posedge rst_dsp_n) begin
    if (output_check_on && filter_running)
      search_after_release(40);
  end

  // After rst_mod_n the first word of the new epoch is x[0]
  always @(epoch_begin) begin
    epoch_phase = -1;
    if (output_check_on && filter_running && rst_dsp_n)
      check_search_epoch();
  end

  // Resets at time zero, then the bus and clk_dsp leave reset. clk_mod stays
  // in reset until the first epoch.
  task automatic start_up();
    repeat (4) @(posedge hclk);
    monitor_on = 1'b1;
    output_check_on = 1'b1;
    repeat (10) @(posedge hclk);
    set_ahb_reset(1'b1);
    set_dsp_reset(1'b1);
    ahb_idle(2);
    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_ANY);
    xfer_add(ADDR_CANCEL, 1'b0, CANCEL_RESET, RESP_ERROR);
    ahb_run();
    wait_status(2'b01);
  endtask

  // A new clk_mod epoch: the stream restarts at pair 0, and the estimator
  // settings are written in the lead-in, before any non-zero pair
  task automatic start_epoch(string case_name, string config_name, bit with_taps);
    load_expected(case_name, config_name, with_taps);
    set_mod_reset(1'b1);
    wait_status(2'b00);
  endtask

  task automatic check_lead_in();
    if (epoch_edge > LEAD_IN - 40)
      fail($sformatf("estimator settings written at epoch edge %0d, after the lead-in", epoch_edge));
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------

  task automatic wait_exact(int count);
    int  target;
    real limit;
    target = exact_count + count;
    limit = $realtime + 4000.0;
    while (exact_count < target && $realtime < limit)
      @(posedge hclk);
    if (exact_count < target)
      fail($sformatf("%0d of %0d exact outputs within 4 us", count - (target - exact_count), count));
    #(AHB_SKEW);
  endtask

  task automatic wait_edge(int edge_index);
    while (epoch_edge < edge_index)
      @(posedge hclk);
    #(AHB_SKEW);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    load_stream("tone", "s8", 1'b1);
    start_up();
    start_epoch("tone", "s8", 1'b1);
    prepare_file_coefs(4);
    write_coefs(0, 47);
    write_ctrl(1'b0, 0);

    wait_exact(12);
    stamping = 1'b1;
    check_taps("tone_s8");
    read_registers();
    wait_edge(4600);
    check_taps("tone_s8");
    wait_edge(5600);
    stamping = 1'b0;

    if (stamped_outputs < 100)
      fail($sformatf("only %0d outputs in the sustained window", stamped_outputs));
    else
      $display("FIGURE dsp_cycles_per_output %0.3f",
               real'(last_stamp - first_stamp) / real'(stamped_outputs - 1));
    finish(150);
  endtask

  // --------------------------------------------------------------------------
  // Run: coefficients, decimations 8 and 16, hold and release
  // --------------------------------------------------------------------------

  task automatic test_coef();
    load_stream("tone", "s8", 1'b0);
    start_up();
    start_epoch("tone", "s8", 1'b0);

    // Reads of the write-only bank, and the first 96 coefficients
    xfer_clear();
    xfer_add(ADDR_COEF, 1'b0, 32'd0, RESP_OKAY);
    xfer_add(ADDR_COEF + 12'h3FC, 1'b0, 32'd0, RESP_OKAY);
    ahb_run();
    prepare_random_coefs(0, 95);
    write_coefs(0, 95);

    // Decimation 8 in the same transfer as the release
    write_ctrl(1'b0, 1);
    wait_exact(40);

    // Refused while running: COEF, a new DECIM, DECIM 3, and the bank and
    // CTRL stay as they were
    prepare_random_coefs(0, 3);
    write_coefs(0, 3, RESP_ERROR);
    write_ctrl(1'b0, 2, RESP_ERROR);
    write_ctrl(1'b0, 3, RESP_ERROR);
    write_ctrl(1'b1, 2, RESP_ERROR);
    write_ctrl(1'b1, 3, RESP_ERROR);
    read_registers();
    wait_exact(10);

    // Hold, then a COEF write right behind it waits for the hold to land
    prepare_random_coefs(96, 191);
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_COEF + 12'(4 * 96), 1'b1, coef_word(next_re[96], next_im[96]), RESP_OKAY);
    run_and_apply();

    // A long hold: the engines keep draining the FIFO, so nothing stale
    // comes out after the release
    write_coefs(97, 191);
    write_ctrl(1'b1, 2);
    write_ctrl(1'b0, 2);
    wait_exact(30);

    // Release, then a COEF write right behind it is refused
    write_ctrl(1'b1, 2);
    ahb_idle(80);
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 2), RESP_OKAY);
    xfer_add(ADDR_COEF + 12'(4 * 5), 1'b1, coef_word(1, 1), RESP_ERROR);
    run_and_apply();
    wait_exact(12);

    // Short hold at decimation 4 with the same bank
    write_ctrl(1'b1, 2);
    write_ctrl(1'b1, 0);
    ahb_idle(40);
    write_ctrl(1'b0, 0);
    wait_exact(40);
    read_registers();
    finish(120);
  endtask

  // --------------------------------------------------------------------------
  // Run: image rejection under I/Q coupling
  // --------------------------------------------------------------------------

  // The stream puts a tone on the image of the channel. What reaches the
  // channel is the tone's own image left by the canceller, compared here with
  // the model's output for the same tone inside the channel.
  localparam int IMAGE_STEP         = 4;
  localparam int IMAGE_FIRST_WORD   = 512;
  localparam int IMAGE_POINTS       = 256;
  localparam int IMAGE_BIN          = 36;

  // The specification's pass mark for image rejection with the taps settled
  localparam real IMAGE_REJECTION_DB = 45.0;

  real image_sum_i;
  real image_sum_q;
  int  image_points;
  bit  image_measuring;

  initial begin
    image_sum_i = 0.0;
    image_sum_q = 0.0;
    image_points = 0;
    image_measuring = 1'b0;
  end

  // The output is taken at the edge and judged after the checker has
  // placed it in the stream
  always @(posedge clk_dsp) begin
    if (image_measuring && out_valid === 1'b1) begin
      real angle;
      real value_i;
      real value_q;
      value_i = real'($signed(out_i));
      value_q = real'($signed(out_q));
      #(0.01);
      if (check_state == CHECK_LOCKED && check_start + 4 * (check_index - 1) >= IMAGE_FIRST_WORD &&
          image_points < IMAGE_POINTS) begin
        angle = -2.0 * 3.14159265358979 * IMAGE_BIN * image_points / IMAGE_POINTS;
        image_sum_i = image_sum_i + value_i * $cos(angle) - value_q * $sin(angle);
        image_sum_q = image_sum_q + value_i * $sin(angle) + value_q * $cos(angle);
        image_points = image_points + 1;
      end
    end
  end

  task automatic test_image();
    string case_name;
    logic [31:0] figures [4];
    real amplitude;
    real rejection;

    case_name = coupling == "c" ? "image_c" : "image_j";
    load_stream(case_name, "s4", 1'b0);
    for (int n = 0; n < 4; n++)
      figures[n] = 32'd0;
    $readmemh({"tests/cases/", case_name, "_figures.hex"}, figures);

    start_up();
    start_epoch(case_name, "s4", 1'b0);
    write_cancel(1'b0, IMAGE_STEP);
    check_lead_in();
    prepare_file_coefs(4);
    write_coefs(0, 47);
    write_ctrl(1'b0, 0);

    image_measuring = 1'b1;
    while (image_points < IMAGE_POINTS)
      @(posedge hclk);
    image_measuring = 1'b0;
    amplitude = $sqrt(image_sum_i * image_sum_i + image_sum_q * image_sum_q) / IMAGE_POINTS;
    rejection = 20.0 * $log10(real'(figures[0]) / (amplitude > 1.0e-3 ? amplitude : 1.0e-3));
    $display("image rejection %0.1f dB in %s (model %0.1f dB, specification %0.1f dB)",
             rejection, case_name, real'(figures[1]) / 10.0, IMAGE_REJECTION_DB);
    if (rejection < IMAGE_REJECTION_DB)
      fail($sformatf("image rejection %0.1f dB is below %0.1f dB", rejection, IMAGE_REJECTION_DB));
    read_registers();
    finish(250);
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  // rst_mod_n alone: accesses to clk_mod registers fail while STATUS[0] is
  // set, the clk_dsp side carries on, and CANCEL keeps its value
  task automatic mod_reset_in_traffic();
    fork
      begin
        set_mod_reset(1'b0);
        repeat (120) @(posedge clk_mod);
      end
      begin
        wait (!rst_mod_n);
        ahb_idle(3);
        xfer_clear();
        xfer_add(ADDR_STATUS, 1'b0, 32'd1, RESP_OKAY);
        xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_ERROR);
        xfer_add(ADDR_TAP + 12'h004, 1'b0, 32'd0, RESP_ERROR);
        xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 2), RESP_ERROR);
        xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
        ahb_run();
      end
    join
    first_access_after_mod_reset();
  endtask

  // The port rises, then an access in the first cycle may fail and one
  // sampled four cycles later must not
  task automatic first_access_after_mod_reset();
    set_mod_reset(1'b1);
    #(AHB_SKEW);
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_ANY);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_OKAY);
    ahb_run();
  endtask

  task automatic dsp_reset_in_traffic();
    fork
      begin
        set_dsp_reset(1'b0);
        repeat (100) @(posedge clk_dsp);
      end
      begin
        wait (!rst_dsp_n);
        ahb_idle(3);
        xfer_clear();
        xfer_add(ADDR_STATUS, 1'b0, 32'd2, RESP_OKAY);
        xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_ERROR);
        xfer_add(ADDR_COEF + 12'h01C, 1'b1, coef_word(4095, -4096), RESP_ERROR);
        xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_ERROR);
        xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_OKAY);
        ahb_run();
      end
    join
    set_dsp_reset(1'b1);
    #(AHB_SKEW);
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_ANY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
    ahb_run();
  endtask

  // After a reset that leaves the filter held, no output may appear, and the
  // bank takes a new coefficient
  task automatic expect_held(int coefficient);
    ahb_idle(120);
    prepare_random_coefs(coefficient, coefficient);
    write_coefs(coefficient, coefficient);
  endtask

  task automatic test_resets();
    load_stream("tone", "s6", 1'b1);
    start_up();
    prepare_random_coefs(0, 95);
    write_coefs(0, 95);

    // Epoch 1: three CANCEL writes ending at STEP 6
    start_epoch("tone", "s6", 1'b1);
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 3), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 8), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 6), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_word(1'b0, 6), RESP_OKAY);
    run_and_apply();
    check_lead_in();
    write_ctrl(1'b0, 0);
    wait_edge(LEAD_IN + 640);
    wait_exact(10);
    check_taps("tone_s6");

    // Epoch 2: no writes, STEP 6 is kept through the clk_mod reset
    mod_reset_in_traffic();
    wait_edge(LEAD_IN + 640);
    wait_exact(10);
    check_taps("tone_s6");

    // Epoch 3: two writes ending frozen, taps stay 0
    set_mod_reset(1'b0);
    repeat (120) @(posedge clk_mod);
    load_expected("tone", "frozen", 1'b0);
    first_access_after_mod_reset();
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 3), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 8), RESP_OKAY);
    run_and_apply();
    check_lead_in();
    wait_edge(LEAD_IN + 640);
    wait_exact(10);
    check_taps("zero");

    // Epoch 4: no writes, still frozen
    mod_reset_in_traffic();
    wait_edge(LEAD_IN + 640);
    wait_exact(10);
    check_taps("zero");

    // Epoch 5: a write back to the defaults ends as rst_mod_n falls, too
    // late to be refused, and reaches clk_mod only by the resend
    fork
      begin
        xfer_clear();
        xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 8), RESP_ANY);
        run_and_apply();
      end
      begin
        wait (xfer_in_data_phase == 0);
        repeat (2) @(posedge hclk);
        #(ahb_period / 2.0);
        rst_mod_n = 1'b0;
      end
    join
    repeat (120) @(posedge clk_mod);
    if (xfer_resp[0] == RESP_OKAY)
      load_expected("tone", "s8", 1'b1);
    first_access_after_mod_reset();
    if (xfer_resp[0] != RESP_OKAY) begin
      $display("CANCEL write refused at the reset, written again in the lead-in");
      write_cancel(1'b0, 8);
      check_lead_in();
      load_expected("tone", "s8", 1'b1);
    end
    wait_edge(LEAD_IN + 640);
    wait_exact(10);
    check_taps("tone_s8");

    // rst_dsp_n after one CTRL write: the engines restart running
    dsp_reset_in_traffic();
    wait_exact(20);

    // After four CTRL writes, running at decimation 8
    write_ctrl(1'b1, 0);
    write_ctrl(1'b1, 1);
    write_ctrl(1'b0, 1);
    wait_exact(10);
    dsp_reset_in_traffic();
    wait_exact(12);

    // After five, held
    write_ctrl(1'b1, 1);
    dsp_reset_in_traffic();
    expect_held(9);
    write_ctrl(1'b0, 1);
    wait_exact(12);

    // After eight, held at decimation 4
    write_ctrl(1'b1, 1);
    write_ctrl(1'b1, 0);
    dsp_reset_in_traffic();
    expect_held(10);

    // A release that ends as rst_dsp_n falls reaches clk_dsp only by the
    // resend, and the engines start when the reset ends
    fork
      begin
        xfer_clear();
        xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 0), RESP_ANY);
        run_and_apply();
      end
      begin
        wait (xfer_in_data_phase == 0);
        repeat (2) @(posedge hclk);
        #(ahb_period / 2.0);
        rst_dsp_n = 1'b0;
      end
    join
    repeat (100) @(posedge clk_dsp);
    set_dsp_reset(1'b1);
    if (xfer_resp[0] != RESP_OKAY) begin
      $display("CTRL write refused at the reset, written again");
      wait_status(2'b00);
      write_ctrl(1'b0, 0);
    end
    wait_exact(20);

    // hresetn in traffic, then a write and a read in its first cycle
    pulse_ahb_reset(10);
    hresetn = 1'b1;
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, CANCEL_RESET, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b0, 32'd0, RESP_OKAY);
    run_and_apply();
    expect_held(11);
    write_ctrl(1'b0, 1);
    wait_exact(12);

    // Three CANCEL writes and a hold, then hresetn while held, and a
    // release in the first cycle after it
    write_cancel(1'b0, 8);
    write_cancel(1'b0, 8);
    write_cancel(1'b0, 8);
    write_ctrl(1'b1, 1);
    pulse_ahb_reset(12);
    hresetn = 1'b1;
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 0), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b0, 0), RESP_OKAY);
    run_and_apply();
    wait_exact(20);
    check_taps("tone_s8");
    read_registers();
    finish(400);
  endtask

  // --------------------------------------------------------------------------
  // Run resets, second part: a CANCEL word that lands in a clk_mod reset
  // --------------------------------------------------------------------------

  // hclk may run at 50 to 400 MHz. The resend after a fast reset comes
  // latest at 50 MHz, so a word lost in the reset shows longest there.
  localparam real LOWEST_AHB_PERIOD = 20.0;

  // A CTRL or CANCEL word write that ends OKAY, with the port reset of its
  // domain falling offset ns from the edge that starts the OKAY cycle. With
  // the handshake free the write has three wait states, so that edge comes
  // three hclk cycles after the address phase. Falls up to two cycles before
  // it still let the write end OKAY. The clk_mod reset is held until 14
  // cycles after the later of the fall and that edge, and the clk_dsp reset
  // for 32 cycles, so that the bench view has the write when the port rises.
  task automatic word_write_in_reset(bit dsp, logic [31:0] value, real offset);
    real okay_edge;
    xfer_clear();
    xfer_add(dsp ? ADDR_CTRL : ADDR_CANCEL, 1'b1, value, RESP_OKAY);
    fork
      run_and_apply();
      begin
        wait (xfer_in_data_phase == 0);
        okay_edge = $realtime + 3.0 * ahb_period;
        #(okay_edge + offset - $realtime);
        if (dsp) begin
          rst_dsp_n = 1'b0;
          repeat (32) @(posedge clk_dsp);
          #(0.4 * dsp_period);
          rst_dsp_n = 1'b1;
        end
        else begin
          rst_mod_n = 1'b0;
          repeat (14) @(posedge clk_mod);
          while ($realtime < okay_edge + 14.0 * mod_period)
            @(posedge clk_mod);
          #(0.4 * mod_period);
          rst_mod_n = 1'b1;
        end
      end
    join
    if (xfer_waits[0] != 3)
      fail($sformatf("%s: %0d wait states, so the reset did not fall %0.2f ns from its OKAY edge",
                     access_name(0), xfer_waits[0], offset));
    wait_status(2'b00);
  endtask

  // Port falls against the OKAY edge of the write, in ns
  localparam int  CANCEL_OFFSETS = 10;
  localparam real CANCEL_OFFSET [CANCEL_OFFSETS] = '{-30.0, -12.0, -4.5, -3.3, -2.1, -0.9, -0.3, 0.03, 0.15, 0.3};

  // The taps adapt at STEP 0 on random pairs, then a write of FREEZE 1 lands
  // in a clk_mod reset. From the release on every tap must read 0.
  task automatic cancel_freeze_in_reset(real offset, bit check_adapting);
    write_cancel(1'b0, 0);
    repeat (200) @(posedge clk_mod);
    if (check_adapting) begin
      xfer_clear();
      xfer_add_read(ADDR_TAP, RESP_OKAY);
      xfer_add_read(ADDR_TAP + 12'h004, RESP_OKAY);
      ahb_run();
      if (xfer_rdata[0] == 0 && xfer_rdata[1] == 0)
        fail("TAP0 still 0 after 200 clk_mod cycles at STEP 0");
    end
    word_write_in_reset(1'b0, cancel_word(1'b1, 0), offset);
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b0, cancel_word(1'b1, 0), RESP_OKAY);
    ahb_run();
    check_taps("zero");
  endtask

  // The filter stays held, so the random pairs reach no checked output.
  // Falls earlier than 4.5 ns need hclk slower than nominal.
  task automatic test_cancel_in_reset();
    start_up();
    mod_random = 1'b1;
    set_mod_reset(1'b1);
    wait_status(2'b00);

    ahb_period = LOWEST_AHB_PERIOD;
    for (int n = 0; n < CANCEL_OFFSETS; n++)
      cancel_freeze_in_reset(CANCEL_OFFSET[n], n == 0);
    ahb_period = 2.5;
    for (int n = 2; n < CANCEL_OFFSETS; n++)
      cancel_freeze_in_reset(CANCEL_OFFSET[n], n == 2);

    mod_random = 1'b0;
    read_registers();
    finish(0);
  endtask

  // --------------------------------------------------------------------------
  // Run: resets against waiting coefficient writes
  // --------------------------------------------------------------------------

  task automatic test_coef_reset();
    load_stream("tone", "s8", 1'b0);
    start_up();
    start_epoch("tone", "s8", 1'b0);
    prepare_file_coefs(4);
    write_coefs(0, 0);

    // rst_dsp_n falls while the second write of the load waits
    fork
      begin
        xfer_clear();
        xfer_add(ADDR_COEF + 12'h004, 1'b1, coef_word(next_re[1], next_im[1]), RESP_ERROR);
        xfer_cut[0] = 1'b1;
        ahb_run();
      end
      begin
        wait (xfer_in_data_phase == 0);
        set_dsp_reset(1'b0);
      end
    join
    xfer_clear();
    xfer_add(ADDR_COEF + 12'h008, 1'b1, coef_word(next_re[2], next_im[2]), RESP_ERROR);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 0), RESP_ERROR);
    xfer_add(ADDR_STATUS, 1'b0, 32'd2, RESP_OKAY);
    run_and_apply();
    repeat (100) @(posedge clk_dsp);
    set_dsp_reset(1'b1);
    wait_status(2'b00);

    // The rest of the load, then every output exact
    write_coefs(1, 47);
    write_ctrl(1'b0, 0);
    wait_exact(60);

    // hresetn while the second write of a new load waits
    write_ctrl(1'b1, 0);
    prepare_random_coefs(0, 47);
    write_coefs(0, 0);
    fork
      begin
        xfer_clear();
        xfer_add(ADDR_COEF + 12'h004, 1'b1, coef_word(next_re[1], next_im[1]), RESP_ANY);
        ahb_run();
      end
      begin
        wait (xfer_in_data_phase == 0);
        @(posedge hclk);
        ahb_abandon = 1'b1;
        pulse_ahb_reset(10);
      end
    join
    hresetn = 1'b1;

    // A stale request may write its own word once, so the word gets a third
    // value and the engines must never see the stale one
    prepare_random_coefs(1, 47);
    write_coefs(1, 47);
    write_ctrl(1'b0, 0);
    wait_exact(60);

    // rst_mod_n falls while a tap read waits
    fork
      begin
        xfer_clear();
        xfer_add(ADDR_TAP, 1'b0, 32'd0, RESP_ERROR);
        xfer_cut[0] = 1'b1;
        ahb_run();
      end
      begin
        wait (xfer_in_data_phase == 0);
        set_mod_reset(1'b0);
      end
    join
    repeat (120) @(posedge clk_mod);

    // The next epoch drives the taps, y and both halfbands into saturation
    load_stream("stress", "s0", 1'b1);
    first_access_after_mod_reset();
    write_cancel(1'b0, 0);
    check_lead_in();
    for (int edge_index = LEAD_IN + 100; edge_index < 2800; edge_index += 140) begin
      wait_edge(edge_index);
      check_taps("stress_s0");
    end
    wait_edge(2800);
    read_registers();
    finish(250);
  endtask

  // --------------------------------------------------------------------------
  // Run: backlog in the FIFO
  // --------------------------------------------------------------------------

  // clk_dsp runs 13% slow for a while, so the engines fall behind by about a
  // word every six outputs and complete groups wait in the FIFO. Back at the
  // nominal period the backlog drains. No word may be lost or repeated.
  localparam real SLOW_DSP_PERIOD = 1.15;

  task automatic test_backlog();
    load_stream("tone", "s8", 1'b0);
    start_up();
    start_epoch("tone", "s8", 1'b0);
    prepare_random_coefs(0, 95);
    write_coefs(0, 95);

    // Decimation 4
    write_ctrl(1'b0, 0);
    wait_exact(20);
    dsp_period = SLOW_DSP_PERIOD;
    wait_exact(60);
    dsp_period = 1.01725;
    wait_exact(60);

    // Decimation 8
    write_ctrl(1'b1, 0);
    write_ctrl(1'b0, 1);
    wait_exact(10);
    dsp_period = SLOW_DSP_PERIOD;
    wait_exact(30);
    dsp_period = 1.01725;
    wait_exact(40);
    read_registers();
    finish(200);
  endtask

  // --------------------------------------------------------------------------
  // Run: bus protocol and back-to-back writes
  // --------------------------------------------------------------------------

  function automatic void xfer_set_size(logic [2:0] size);
    xfer_size[xfer_count - 1] = size;
    xfer_wait_min[xfer_count - 1] = 1;
    xfer_wait_max[xfer_count - 1] = 1;
  endfunction

  function automatic void xfer_set_trans(logic [1:0] trans, bit select);
    xfer_trans[xfer_count - 1] = trans;
    xfer_select[xfer_count - 1] = select;
  endfunction

  // Runs with clk_mod in reset and the filter held
  task automatic protocol_checks();
    logic [11:0] unmapped;
    unmapped = ADDR_TAP + 12'(8 * CANCEL_TAPS);

    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_ID + 12'd1, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_ID + 12'd3, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_ID, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b0, 32'd1, RESP_OKAY);
    xfer_add(unmapped, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
    xfer_add(unmapped, 1'b0, 32'd0, RESP_OKAY);
    xfer_add(12'h3FC, 1'b1, 32'hA5A5_A5A5, RESP_OKAY);
    xfer_add(12'h3FC, 1'b0, 32'd0, RESP_OKAY);
    xfer_add(12'h800, 1'b0, 32'd0, RESP_OKAY);
    xfer_add(12'hFFC, 1'b1, 32'h5A5A_5A5A, RESP_OKAY);
    xfer_add(12'hFFC, 1'b0, 32'd0, RESP_OKAY);
    ahb_run();

    // Sizes other than a word, on every kind of register
    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, 32'd0, RESP_ERROR);
    xfer_set_size(3'd0);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_ERROR);
    xfer_set_size(3'd1);
    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
    xfer_add(ADDR_COEF + 12'h010, 1'b1, 32'd0, RESP_ERROR);
    xfer_set_size(3'd3);
    xfer_add(unmapped, 1'b0, 32'd0, RESP_ERROR);
    xfer_set_size(3'd1);
    xfer_add(ADDR_STATUS, 1'b1, 32'd0, RESP_ERROR);
    xfer_set_size(3'd0);
    run_and_apply();

    // CTRL fields, DECIM 3 and the unlisted bits. From release 1.1 bit 3 is
    // IQ_SWAP, so it reads back.
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, 32'hFFFF_FFF9, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 3), RESP_ERROR);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, 32'hFFFF_FFF8 | ctrl_word(1'b1, 0), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
    xfer_add(ADDR_COEF + 12'h100, 1'b0, 32'd0, RESP_OKAY);
    run_and_apply();

    // clk_mod registers while clk_mod is in reset
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b0, CANCEL_RESET, RESP_ERROR);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 3), RESP_ERROR);
    xfer_add(ADDR_TAP, 1'b1, 32'd1, RESP_ERROR);
    xfer_add(ADDR_TAP + 12'(8 * CANCEL_TAPS - 4), 1'b0, 32'd0, RESP_ERROR);
    run_and_apply();

    // IDLE, BUSY and unselected transfers change nothing and never wait;
    // SEQ is a transfer like NONSEQ
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_set_trans(TRANS_IDLE, 1'b1);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_set_trans(TRANS_BUSY, 1'b1);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_set_trans(TRANS_NONSEQ, 1'b0);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, 1'b1), RESP_OKAY);
    xfer_set_trans(TRANS_SEQ, 1'b1);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_set_trans(TRANS_SEQ, 1'b1);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 0), RESP_OKAY);
    run_and_apply();
  endtask

  task automatic test_back_to_back();
    load_stream("tone", "s6", 1'b1);
    start_up();
    protocol_checks();

    // Both CANCEL fields in one word, twice back to back, then read back
    start_epoch("tone", "s6", 1'b1);
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b1, 3), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 6), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_word(1'b0, 6), RESP_OKAY);
    run_and_apply();
    check_lead_in();
    prepare_random_coefs(0, 95);
    write_coefs(0, 95);

    // Hold with a new DECIM, then release, back to back
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b0, 1), RESP_OKAY);
    run_and_apply();
    wait_exact(30);
    check_taps("tone_s6");

    // CTRL and CANCEL interleaved; CANCEL keeps its value so the stream
    // stays that of STEP 6
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 6), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 0), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 6), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 0), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b0, 0), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_word(1'b0, 6), RESP_OKAY);
    run_and_apply();
    wait_exact(30);

    // Release and hold back to back: any output must be exact, then none
    write_ctrl(1'b1, 0);
    ahb_idle(20);
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 0), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 0), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_word(1'b1, 0), RESP_OKAY);
    run_and_apply();
    ahb_idle(100);

    // HOLD and DECIM in one write from held
    write_ctrl(1'b0, 1);
    wait_exact(20);
    check_taps("tone_s6");
    read_registers();
    finish(70);
  endtask

  // --------------------------------------------------------------------------
  // Run: IQ_SWAP
  // --------------------------------------------------------------------------

  task automatic wait_strobe();
    do
      @(posedge clk_dsp);
    while (out_valid !== 1'b1);
  endtask

  // Each write starts 1 to 6 hclk cycles after a strobe, one cycle later
  // than the one before, so that over the run samples are loaded on every
  // edge of the crossing window
  task automatic swap_toggles(int count);
    for (int n = 0; n < count; n++) begin
      logic [31:0] value;
      value = ctrl_swap_word(1'b0, ctrl_shadow[2:1], !ctrl_shadow[3]);
      wait_strobe();
      ahb_idle(1 + n % 6);
      xfer_clear();
      xfer_add(ADDR_CTRL, 1'b1, value, RESP_OKAY);
      xfer_add(ADDR_CTRL, 1'b0, value, RESP_OKAY);
      run_and_apply();
      wait_exact(2);
    end
  endtask

  // Each write is placed so that the strobe after next, 28 clk_dsp cycles
  // on at decimation 4, is loaded on edge 3, 4, 5 and 4 of the window in
  // turn. With nothing crossing, the OKAY cycle starts four hclk edges after
  // the one that precedes the address phase. Strobes with no hclk edge in
  // place are skipped.
  task automatic swap_toggles_aimed(int count);
    for (int n = 0; n < count; n++) begin
      logic [31:0] value;
      int          window_edge;
      real         earliest;
      bit          placed;
      value = ctrl_swap_word(1'b0, ctrl_shadow[2:1], !ctrl_shadow[3]);
      window_edge = n % 2 ? 4 : 3 + n % 4;
      placed = 1'b0;
      while (!placed) begin
        wait_strobe();
        earliest = $realtime + (27 - window_edge) * dsp_period;
        @(posedge hclk);
        while ($realtime + 4.0 * ahb_period <= earliest)
          @(posedge hclk);
        placed = $realtime + 4.0 * ahb_period < earliest + dsp_period;
      end
      #(AHB_SKEW);
      xfer_clear();
      xfer_add(ADDR_CTRL, 1'b1, value, RESP_OKAY);
      xfer_add(ADDR_CTRL, 1'b0, value, RESP_OKAY);
      run_and_apply();
      wait_exact(2);
    end
  endtask

  task automatic test_iq_swap();
    int between;

    load_stream("tone", "s8", 1'b0);
    start_up();
    start_epoch("tone", "s8", 1'b0);
    prepare_random_coefs(0, 191);
    write_coefs(0, 191);

    // IQ_SWAP 0 gives the release 1.0.1 stream
    write_ctrl_swap(1'b0, 0, 1'b0);
    wait_exact(2);
    output_watch(4);
    wait_exact(12);

    // IQ_SWAP alone, in mid-stream at decimation 4, then aimed at the window
    swap_toggles(24);
    swap_toggles_aimed(24);
    $display("IQ_SWAP toggles: %0d samples on edges 2 and 3, %0d on edges 5 and 6, longest strobe gap %0d",
             swap_near_old, swap_near_new, cadence_longest);
    $display("IQ_SWAP edge 4: %0d samples with the old setting, %0d with the new", swap_edge4_old,
             swap_edge4_new);
    if (swap_near_old == 0 || swap_near_new == 0 || swap_edge4_old + swap_edge4_new == 0)
      fail("the toggles left edges 2 and 3, edge 4 or edges 5 and 6 of the window without a sample");

    // A DECIM change while running is refused, IQ_SWAP with it
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 1, !ctrl_shadow[3]), RESP_ERROR);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 3, !ctrl_shadow[3]), RESP_ERROR);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b1, 2, !ctrl_shadow[3]), RESP_ERROR);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
    run_and_apply();
    wait_exact(6);

    // Back-to-back IQ_SWAP writes while running. Odd pairs change the
    // setting and back, even pairs write the old value first.
    between = 0;
    for (int n = 0; n < 8; n++) begin
      bit swap;
      swap = ctrl_shadow[3];
      wait_strobe();
      ahb_idle(1 + n % 5);
      xfer_clear();
      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, n % 2 ? !swap : swap), RESP_OKAY);
      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, n % 2 ? swap : !swap), RESP_OKAY);
      xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b0, 0, n % 2 ? swap : !swap), RESP_OKAY);
      run_and_apply();
      wait_exact(2);
      if (n % 2)
        between = between + swap_settled[xfer_swap_id[0]];
    end
    $display("IQ_SWAP back to back: %0d samples between the two settings", between);
    if (between == 0)
      fail("no sample showed the first of two back-to-back IQ_SWAP writes");

    // Decimations 8, 16 and 4, released swapped. The hold keeps DECIM, and
    // the release right behind it sets the next one.
    for (int n = 0; n < 3; n++) begin
      int code;
      code = (n + 1) % 3;
      output_watch(0);
      xfer_clear();
      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b1, ctrl_shadow[2:1], n != 1), RESP_OKAY);
      xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, code, 1'b1), RESP_OKAY);
      xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b0, code, 1'b1), RESP_OKAY);
      run_and_apply();
      wait_exact(2);
      output_watch(4 << code);
      wait_exact(10);
    end
    read_registers();
    finish(160);
  endtask

  // --------------------------------------------------------------------------
  // Run iq_swap, second part: IQ_SWAP through each reset
  // --------------------------------------------------------------------------

  localparam real SLOW_AHB_PERIOD = 10.0;

  task automatic test_iq_swap_resets();
    load_stream("tone", "s8", 1'b0);
    start_up();
    start_epoch("tone", "s8", 1'b0);
    prepare_random_coefs(0, 47);
    write_coefs(0, 47);

    // rst_dsp_n alone after one CTRL write and after four: the clk_dsp copy
    // and the resend keep IQ_SWAP, so the engines restart swapped. The
    // second time hclk runs slow, so that the engines restart before the
    // resend arrives and the first outputs show the clk_dsp copy alone.
    write_ctrl_swap(1'b0, 0, 1'b1);
    wait_exact(10);
    for (int n = 0; n < 2; n++) begin
      output_watch(0);
      if (n == 1)
        ahb_period = SLOW_AHB_PERIOD;
      dsp_reset_in_traffic();
      wait_exact(2);
      ahb_period = 2.5;
      output_watch(4);
      wait_exact(16);

      // Three more writes, the last two swapped
      if (n == 0) begin
        for (int m = 0; m < 3; m++) begin
          write_ctrl_swap(1'b0, 0, m > 0);
          wait_exact(2);
        end
      end
    end

    // hresetn in traffic, then a read in its first cycle: IQ_SWAP is back
    // to 0, and a release of HOLD alone runs straight
    output_watch(0);
    pulse_ahb_reset(10);
    hresetn = 1'b1;
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, CANCEL_RESET, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b0, 32'd0, RESP_OKAY);
    run_and_apply();
    expect_held(11);
    write_ctrl(1'b0, 0);
    wait_exact(2);
    output_watch(4);
    wait_exact(12);

    // Swapped and held, hresetn, and a swapped release in its first cycle
    write_ctrl_swap(1'b0, 0, 1'b1);
    wait_exact(4);
    output_watch(0);
    write_ctrl_swap(1'b1, 0, 1'b1);
    pulse_ahb_reset(12);
    hresetn = 1'b1;
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, 1'b1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b0, 0, 1'b1), RESP_OKAY);
    run_and_apply();
    wait_exact(2);
    output_watch(4);
    wait_exact(12);
    read_registers();
    finish(80);
  endtask

  // --------------------------------------------------------------------------
  // Run iq_swap, third part: CTRL words that land in a clk_dsp reset
  // --------------------------------------------------------------------------

  // Port falls against the OKAY edge of the write, in ns
  localparam int  CTRL_OFFSETS = 6;
  localparam real CTRL_OFFSET [CTRL_OFFSETS] = '{-2.1, -0.3, 0.03, 0.15, 0.29, 0.35};

  // A hold lands in the reset. Nothing may come out after it while CTRL
  // reads HOLD = 1, then a release restarts the engines.
  task automatic ctrl_hold_in_reset(real offset, int idle_cycles);
    bit swap;
    swap = ctrl_shadow[3];
    word_write_in_reset(1'b1, ctrl_swap_word(1'b1, 0, swap), offset);
    ahb_idle(idle_cycles);
    xfer_clear();
    xfer_add(ADDR_CTRL, 1'b0, ctrl_swap_word(1'b1, 0, swap), RESP_OKAY);
    ahb_run();
    write_ctrl_swap(1'b0, 0, swap);
    wait_exact(8);
  endtask

  // An IQ_SWAP change alone lands in the reset. The checker expects the new
  // setting from edge 5 after the OKAY edge, so from every sample of the
  // restart.
  task automatic ctrl_swap_in_reset(real offset);
    word_write_in_reset(1'b1, ctrl_swap_word(1'b0, 0, !ctrl_shadow[3]), offset);
    wait_exact(8);
  endtask

  task automatic test_ctrl_in_reset();
    load_stream("tone", "s8", 1'b0);
    start_up();
    start_epoch("tone", "s8", 1'b0);
    prepare_file_coefs(4);
    write_coefs(0, 47);
    write_ctrl(1'b0, 0);
    wait_exact(10);

    // At 50 MHz, then at 400 MHz, where the resend comes before the first
    // output of the restart
    ahb_period = LOWEST_AHB_PERIOD;
    for (int n = 0; n < CTRL_OFFSETS; n++) begin
      ctrl_hold_in_reset(CTRL_OFFSET[n], 16);
      ctrl_swap_in_reset(CTRL_OFFSET[n]);
    end
    ahb_period = 2.5;
    for (int n = 1; n < CTRL_OFFSETS; n += 2) begin
      ctrl_hold_in_reset(CTRL_OFFSET[n], 60);
      ctrl_swap_in_reset(CTRL_OFFSET[n]);
    end
    read_registers();
    finish(100);
  endtask

  // --------------------------------------------------------------------------
  // Run: STATUS BUS_ERROR
  // --------------------------------------------------------------------------

  localparam logic [31:0] STATUS_CLEAR = 32'h0000_0004;

  int flag_causes;

  initial flag_causes = 0;

  // A STATUS read whose BUS_ERROR the run states
  function automatic void add_flag_read(bit value);
    xfer_add_read(ADDR_STATUS, RESP_OKAY);
    xfer_expect_flag(value);
  endfunction

  function automatic void add_flag_clear();
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
    add_flag_read(1'b0);
  endfunction

  task automatic expect_flag(bit value);
    xfer_clear();
    add_flag_read(value);
    run_and_apply();
  endtask

  // The flag cleared, one transfer that must end with ERROR, and a STATUS
  // read right behind it
  task automatic check_cause(logic [11:0] addr, bit write, logic [31:0] data, logic [2:0] size);
    xfer_clear();
    add_flag_clear();
    xfer_add(addr, write, data, RESP_ERROR);
    if (size != 3'd2)
      xfer_set_size(size);
    add_flag_read(1'b1);
    run_and_apply();
    flag_causes = flag_causes + 1;
  endtask

  // ahb_hrdata at the end of each transfer from first to last must still
  // be the value of the read at index read
  task automatic expect_read_data_held(int read, int first, int last);
    for (int t = first; t <= last; t++) begin
      if (xfer_rdata[t] !== xfer_rdata[read])
        fail($sformatf("%s ended %s with HRDATA 0x%08h, the read before it returned 0x%08h", access_name(t),
                       response_name(xfer_resp[t]), xfer_rdata[t], xfer_rdata[read]));
    end
  endtask

  // Cycles at STATUS that are no transfer of this slave, with a write of
  // 0x4 on the bus, through which ahb_hrdata must hold
  task automatic status_bus_cycles(logic [1:0] trans, bit select, int cycles);
    logic [31:0] held;
    held = ahb_hrdata;
    ahb_hsel   = select;
    ahb_haddr  = ADDR_STATUS;
    ahb_htrans = trans;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_hwdata = STATUS_CLEAR;
    repeat (cycles) begin
      bus_edge();
      if (ahb_hrdata !== held)
        fail($sformatf("HRDATA changed from 0x%08h to 0x%08h in a cycle at 0x00C with HTRANS %b and HSEL %b",
                       held, ahb_hrdata, trans, select));
    end
    #(AHB_SKEW);
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // Writes of 0x4 that are not an accepted word write to STATUS, each with
  // the flag set, clear nothing
  task automatic check_clear_qualifiers();
    logic [11:0] unmapped;
    unmapped = ADDR_TAP + 12'(8 * CANCEL_TAPS);

    // Other registers, a STATUS write whose data has bit 2 low right behind
    // one with it high, and a STATUS read with bit 2 high on HWDATA
    xfer_clear();
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_ERROR);
    xfer_set_size(3'd0);
    xfer_add(ADDR_ID, 1'b1, STATUS_CLEAR, RESP_OKAY);
    add_flag_read(1'b1);
    xfer_add(unmapped, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
    xfer_add(12'hFFC, 1'b1, STATUS_CLEAR, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b1, cancel_shadow | STATUS_CLEAR, RESP_OKAY);
    xfer_add(ADDR_COEF + 12'h00C, 1'b1, coef_word(4, 4), RESP_OKAY);
    xfer_add(ADDR_TAP + 12'h004, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
    add_flag_read(1'b1);
    xfer_add(ADDR_ID, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFB, RESP_OKAY);
    add_flag_read(1'b1);
    xfer_add(ADDR_STATUS, 1'b1, 32'h0000_0003, RESP_OKAY);
    xfer_add(ADDR_STATUS, 1'b1, 32'd0, RESP_OKAY);
    add_flag_read(1'b1);
    xfer_wdata[xfer_count - 1] = 32'hFFFF_FFFF;
    add_flag_read(1'b1);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 0), RESP_OKAY);
    add_flag_read(1'b1);
    run_and_apply();

    // A STATUS read that returns bit 2 low, an ERROR that sets the flag,
    // and then idle, busy and unselected cycles at 0x00C with 0x4 on
    // HWDATA. The flag stays set and ahb_hrdata keeps the read's value.
    xfer_clear();
    add_flag_clear();
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
    xfer_set_size(3'd0);
    run_and_apply();
    expect_read_data_held(1, 2, 2);
    status_bus_cycles(TRANS_IDLE, 1'b1, 6);
    status_bus_cycles(TRANS_BUSY, 1'b1, 3);
    status_bus_cycles(TRANS_NONSEQ, 1'b0, 6);
    status_bus_cycles(TRANS_SEQ, 1'b0, 3);
    status_bus_cycles(TRANS_IDLE, 1'b0, 3);

    // The same through the transfer engine, each entry followed by its data
    xfer_clear();
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
    xfer_set_trans(TRANS_NONSEQ, 1'b0);
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
    xfer_set_trans(TRANS_IDLE, 1'b1);
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
    xfer_set_trans(TRANS_BUSY, 1'b1);
    add_flag_read(1'b1);
    run_and_apply();
  endtask

  // A COEF write (clk_dsp) or a TAP read (clk_mod) whose port reset falls
  // the given number of hclk cycles into its data phase
  task automatic reset_while_waiting(bit dsp, logic [11:0] addr, logic [31:0] data, int delay);
    xfer_clear();
    add_flag_clear();
    if (dsp)
      xfer_add(addr, 1'b1, data, RESP_ERROR);
    else
      xfer_add_read(addr, RESP_ERROR);
    xfer_cut[xfer_count - 1] = 1'b1;
    add_flag_read(1'b1);
    fork
      ahb_run();
      begin
        wait (xfer_in_data_phase == 2);
        repeat (delay) @(posedge hclk);
        if (dsp)
          set_dsp_reset(1'b0);
        else
          set_mod_reset(1'b0);
      end
    join
    flag_causes = flag_causes + 1;
  endtask

  task automatic test_bus_error();
    logic [11:0] unmapped;
    unmapped = ADDR_TAP + 12'(8 * CANCEL_TAPS);

    load_stream("tone", "s8", 1'b0);
    start_up();

    // Start-up read CANCEL with clk_mod in reset. A write with bit 2 low
    // keeps the flag, one with it high clears it on its OKAY edge.
    xfer_clear();
    add_flag_read(1'b1);
    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFB, RESP_OKAY);
    add_flag_read(1'b1);
    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, RESP_OKAY);
    add_flag_read(1'b0);
    add_flag_read(1'b0);
    xfer_add(ADDR_STATUS, 1'b1, 32'd0, RESP_OKAY);
    add_flag_read(1'b0);
    run_and_apply();

    // clk_mod in reset: CANCEL and both TAP words
    check_cause(ADDR_CANCEL, 1'b0, CANCEL_RESET, 3'd2);
    check_cause(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 4), 3'd2);
    check_cause(ADDR_TAP, 1'b0, 32'd0, 3'd2);
    check_cause(ADDR_TAP + 12'h00C, 1'b1, 32'd4, 3'd2);

    // Both domains running from here: wrong sizes on every kind of address
    start_epoch("tone", "s8", 1'b0);
    check_cause(ADDR_ID, 1'b0, 32'd0, 3'd0);
    check_cause(ADDR_ID, 1'b1, STATUS_CLEAR, 3'd1);
    check_cause(ADDR_CTRL, 1'b0, 32'd0, 3'd3);
    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), 3'd0);
    check_cause(ADDR_CANCEL, 1'b0, 32'd0, 3'd1);
    check_cause(ADDR_CANCEL, 1'b1, cancel_word(1'b0, 4), 3'd4);
    check_cause(ADDR_STATUS, 1'b0, 32'd0, 3'd0);
    check_cause(ADDR_STATUS, 1'b1, STATUS_CLEAR, 3'd1);
    check_cause(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, 3'd7);
    check_cause(ADDR_TAP + 12'h008, 1'b0, 32'd0, 3'd5);
    check_cause(ADDR_TAP + 12'h014, 1'b1, STATUS_CLEAR, 3'd0);
    check_cause(ADDR_COEF + 12'h020, 1'b0, 32'd0, 3'd1);
    check_cause(ADDR_COEF + 12'h024, 1'b1, coef_word(5, -5), 3'd0);
    check_cause(unmapped, 1'b0, 32'd0, 3'd3);
    check_cause(12'h3FC, 1'b1, STATUS_CLEAR, 3'd6);
    check_cause(12'hFFC, 1'b0, 32'd0, 3'd1);

    // ERROR responses to STATUS leave ahb_hrdata as the read before them
    // left it, with bit 2 low, and a byte write of 0x4 after an ERROR
    // ends with ERROR itself and leaves the flag set
    xfer_clear();
    add_flag_clear();
    xfer_add(ADDR_STATUS, 1'b0, 32'd0, RESP_ERROR);
    xfer_set_size(3'd0);
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
    xfer_set_size(3'd0);
    xfer_add(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, RESP_ERROR);
    xfer_set_size(3'd1);
    add_flag_read(1'b1);
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
    xfer_set_size(3'd0);
    add_flag_read(1'b1);
    run_and_apply();
    expect_read_data_held(1, 2, 4);
    expect_read_data_held(5, 6, 6);

    // A clearing write then a read returns 0, unless an ERROR came between
    xfer_clear();
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 3), RESP_ERROR);
    add_flag_read(1'b1);
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_OKAY);
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, RESP_OKAY);
    xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, RESP_OKAY);
    xfer_add_read(ADDR_TAP + 12'h004, RESP_OKAY);
    xfer_add(ADDR_COEF + 12'h010, 1'b0, 32'd0, RESP_OKAY);
    xfer_add(unmapped, 1'b1, 32'd0, RESP_OKAY);
    add_flag_read(1'b0);
    run_and_apply();

    // CTRL write with DECIM 3 while held
    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 3), 3'd2);
    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 3), 3'd2);

    check_clear_qualifiers();

    // Running at decimation 4: DECIM changes, DECIM 3 and COEF writes are
    // refused, and an IQ_SWAP change alone is not
    prepare_file_coefs(4);
    write_coefs(0, 47);
    write_ctrl(1'b0, 0);
    wait_exact(10);
    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 1), 3'd2);
    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b0, 3), 3'd2);
    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 2), 3'd2);
    check_cause(ADDR_COEF + 12'h040, 1'b1, coef_word(next_re[16], next_im[16]), 3'd2);
    check_cause(ADDR_COEF + 12'h0BC, 1'b1, coef_word(1, -1), 3'd2);
    xfer_clear();
    add_flag_clear();
    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, 1'b1), RESP_OKAY);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_swap_word(1'b0, 0, 1'b0), RESP_OKAY);
    add_flag_read(1'b0);
    run_and_apply();
    wait_exact(20);
    write_ctrl(1'b1, 0);

    // clk_dsp in reset: CTRL and COEF
    set_dsp_reset(1'b0);
    wait_status(2'b10);
    check_cause(ADDR_CTRL, 1'b0, ctrl_shadow, 3'd2);
    check_cause(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), 3'd2);
    check_cause(ADDR_COEF + 12'h004, 1'b0, 32'd0, 3'd2);
    check_cause(ADDR_COEF + 12'h008, 1'b1, coef_word(next_re[2], next_im[2]), 3'd2);
    repeat (100) @(posedge clk_dsp);
    set_dsp_reset(1'b1);
    wait_status(2'b00);

    // Port resets falling while an access waits: a COEF write into the held
    // bank, seen in the decision before it is sent and while it waits for
    // clk_dsp, then a TAP read
    for (int delay = 0; delay <= 2; delay += 2) begin
      reset_while_waiting(1'b1, ADDR_COEF + 12'h004, coef_word(next_re[1], next_im[1]), delay);
      repeat (100) @(posedge clk_dsp);
      set_dsp_reset(1'b1);
      wait_status(2'b00);
    end
    reset_while_waiting(1'b0, ADDR_TAP + 12'h010, 32'd0, 0);
    repeat (120) @(posedge clk_mod);
    set_mod_reset(1'b1);
    wait_status(2'b00);

    $display("BUS_ERROR set by %0d causes of ERROR", flag_causes);
    read_registers();
    finish(30);
  endtask

  // --------------------------------------------------------------------------
  // Run bus_error, second part: STATUS BUS_ERROR through each reset
  // --------------------------------------------------------------------------

  // Reads while the reset of one domain falls. Those of the domain in reset
  // may end either way, and the STATUS reads follow what they did.
  function automatic void add_traffic(bit dsp, bit with_domain);
    for (int n = 0; n < 4; n++) begin
      xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
      xfer_add_read(ADDR_STATUS, RESP_OKAY);
      if (dsp == with_domain) begin
        xfer_add(ADDR_CTRL, 1'b0, ctrl_shadow, dsp ? RESP_ANY : RESP_OKAY);
        xfer_add(ADDR_COEF + 12'h100, 1'b0, 32'd0, dsp ? RESP_ANY : RESP_OKAY);
      end
      else begin
        xfer_add(ADDR_CANCEL, 1'b0, cancel_shadow, dsp ? RESP_OKAY : RESP_ANY);
        xfer_add_read(ADDR_TAP + 12'h008, dsp ? RESP_OKAY : RESP_ANY);
      end
      xfer_add_read(ADDR_STATUS, RESP_OKAY);
    end
  endfunction

  // One fast reset alone in mid-traffic. With the flag set before it, the
  // traffic stays off the domain and the flag must stay set. With it clear,
  // the traffic reaches the domain, then the flag is cleared while the port
  // is low, where the reset alone must not set it and the ERROR of an
  // access to the domain must.
  task automatic fast_reset_alone(bit dsp, bit set_before);
    logic [11:0] domain_register;
    logic [31:0] domain_value;
    domain_register = dsp ? ADDR_CTRL : ADDR_CANCEL;
    domain_value = dsp ? ctrl_shadow : cancel_shadow;

    xfer_clear();
    if (set_before) begin
      xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_ERROR);
      xfer_set_size(3'd1);
      add_flag_read(1'b1);
    end
    else begin
      add_flag_clear();
    end
    run_and_apply();

    fork
      begin
        if (dsp)
          set_dsp_reset(1'b0);
        else
          set_mod_reset(1'b0);
      end
      begin
        ahb_idle(random_below(6));
        xfer_clear();
        add_traffic(dsp, !set_before);
        run_and_apply();
      end
    join
    if (dsp)
      wait_status(2'b10);
    else
      wait_status(2'b01);

    xfer_clear();
    if (set_before) begin
      xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
      add_flag_read(1'b1);
    end
    else begin
      add_flag_clear();
      add_flag_read(1'b0);
      xfer_add(domain_register, 1'b0, domain_value, RESP_ERROR);
      add_flag_read(1'b1);
    end
    run_and_apply();
    ahb_idle(20);
    expect_flag(1'b1);

    // The port rises, and an access to the domain in the first cycle after
    xfer_clear();
    add_flag_clear();
    run_and_apply();
    if (dsp) begin
      repeat (100) @(posedge clk_dsp);
      set_dsp_reset(1'b1);
    end
    else begin
      repeat (120) @(posedge clk_mod);
      set_mod_reset(1'b1);
    end
    #(AHB_SKEW);
    xfer_clear();
    xfer_add(domain_register, 1'b0, domain_value, RESP_ANY);
    xfer_add_read(ADDR_STATUS, RESP_OKAY);
    xfer_add(domain_register, 1'b0, domain_value, RESP_OKAY);
    xfer_add_read(ADDR_STATUS, RESP_OKAY);
    run_and_apply();
    $display("%s: first access after the port rose ended %s", dsp ? "rst_dsp_n" : "rst_mod_n",
             response_name(xfer_resp[0]));
  endtask

  // hresetn sampled low on the given edge of a size ERROR, counted from its
  // address phase (1 is the edge on which ahb_hresp rises)
  task automatic ahb_reset_in_error(int reset_edge);
    xfer_clear();
    add_flag_clear();
    run_and_apply();
    xfer_clear();
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ANY);
    xfer_set_size(3'd0);
    fork
      ahb_run();
      begin
        wait (xfer_in_data_phase == 0);
        #(AHB_SKEW);
        repeat (reset_edge - 1) begin
          @(posedge hclk);
          #(AHB_SKEW);
        end
        ahb_abandon = 1'b1;
        drop_ahb_reset();
      end
    join
    repeat (3) @(posedge hclk);
    #(AHB_SKEW);
    hresetn = 1'b1;
    expect_flag(1'b0);
  endtask

  task automatic test_bus_error_resets();
    load_stream("tone", "s8", 1'b0);
    start_up();
    start_epoch("tone", "s8", 1'b0);

    // hresetn while a COEF write waits, with the flag set, then a STATUS
    // read in the first cycle after it
    xfer_clear();
    xfer_add(ADDR_COEF + 12'h010, 1'b1, 32'd0, RESP_ERROR);
    xfer_set_size(3'd0);
    add_flag_read(1'b1);
    xfer_add(ADDR_CTRL, 1'b1, ctrl_word(1'b1, 1), RESP_OKAY);
    xfer_add(ADDR_COEF + 12'h014, 1'b1, coef_word(7, 7), RESP_ANY);
    xfer_add(ADDR_ID, 1'b0, ID_VALUE, RESP_OKAY);
    fork
      ahb_run();
      begin
        wait (xfer_in_data_phase == 3);
        repeat (2) @(posedge hclk);
        ahb_abandon = 1'b1;
        pulse_ahb_reset(8);
      end
    join
    hresetn = 1'b1;
    xfer_clear();
    add_flag_read(1'b0);
    xfer_add(ADDR_CTRL, 1'b0, CTRL_RESET, RESP_OKAY);
    run_and_apply();

    // hresetn with the flag set and the bus idle, then a size ERROR in the
    // first cycle after it
    expect_flag(1'b0);
    xfer_clear();
    xfer_add(ADDR_CANCEL, 1'b0, 32'd0, RESP_ERROR);
    xfer_set_size(3'd0);
    run_and_apply();
    pulse_ahb_reset(4);
    hresetn = 1'b1;
    xfer_clear();
    xfer_add(ADDR_STATUS, 1'b1, STATUS_CLEAR, RESP_ERROR);
    xfer_set_size(3'd0);
    add_flag_read(1'b1);
    run_and_apply();

    // hresetn on each edge of an ERROR response and just after it
    for (int reset_edge = 1; reset_edge <= 4; reset_edge++)
      ahb_reset_in_error(reset_edge);

    // Each fast reset alone
    fast_reset_alone(1'b0, 1'b1);
    fast_reset_alone(1'b0, 1'b0);
    fast_reset_alone(1'b1, 1'b1);
    fast_reset_alone(1'b1, 1'b0);

    read_registers();
    finish(0);
  endtask

  // --------------------------------------------------------------------------
  // End of a run
  // --------------------------------------------------------------------------

  // Parts of each run, those done, and the exact outputs counted before the
  // current part
  int parts_done = 0;
  int part_exact_start = 0;

  function automatic int part_count(string name);
    if (name == "iq_swap")
      return 3;
    if (name == "resets" || name == "bus_error")
      return 2;
    return 1;
  endfunction

  task automatic finish(int minimum_exact);
    if (test_mode)
      scan_cycles(4);
    else
      ahb_idle(4);
    if (exact_count - part_exact_start < minimum_exact)
      fail($sformatf("%0d exact outputs, at least %0d expected", exact_count - part_exact_start,
                     minimum_exact));
    $display("outputs %0d, exact %0d, alignments %0d, phase %0d", output_count, exact_count,
             search_count, epoch_phase);
    parts_done = parts_done + 1;
    if (parts_done < part_count(test_name))
      return;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  // All three resets fall, so that each later part starts from the state
  // that a run starts in. The bench's own views follow each reset as they
  // do in mid-traffic.
  task automatic restart();
    output_watch(0);
    set_ahb_reset(1'b0);
    set_dsp_reset(1'b0);
    set_mod_reset(1'b0);
    repeat (20) @(posedge hclk);
    #(AHB_SKEW);
    part_exact_start = exact_count;
    $display("part %0d from all three resets at %0.3f ns", parts_done + 1, $realtime);
  endtask

  // --------------------------------------------------------------------------
  // Dispatch and watchdog
  // --------------------------------------------------------------------------

  localparam real WATCHDOG_NS = 40000.0;

  // Each run is a process of its own. Verilator inlines every task into the
  // process that calls it, and its build time grows much faster than the
  // size of one process.
  bit run_started = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (run_started);
    if (test_name == "coef")
      test_coef();
  end

  initial begin
    wait (run_started);
    if (test_name == "image")
      test_image();
  end

  initial begin
    wait (run_started);
    if (test_name == "resets")
      test_resets();
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      wait (parts_done == 1);
      restart();
      test_cancel_in_reset();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "coef_reset")
      test_coef_reset();
  end

  initial begin
    wait (run_started);
    if (test_name == "back_to_back")
      test_back_to_back();
  end

  initial begin
    wait (run_started);
    if (test_name == "backlog")
      test_backlog();
  end

  initial begin
    wait (run_started);
    if (test_name == "scan_capture")
      test_scan_capture();
  end

  initial begin
    wait (run_started);
    if (test_name == "iq_swap")
      test_iq_swap();
  end

  initial begin
    wait (run_started);
    if (test_name == "iq_swap") begin
      wait (parts_done == 1);
      restart();
      test_iq_swap_resets();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "iq_swap") begin
      wait (parts_done == 2);
      restart();
      test_ctrl_in_reset();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bus_error")
      test_bus_error();
  end

  initial begin
    wait (run_started);
    if (test_name == "bus_error") begin
      wait (parts_done == 1);
      restart();
      test_bus_error_resets();
    end
  end

  function automatic bit run_known(string name);
    case (name)
      "workload", "coef", "image", "resets", "coef_reset", "back_to_back", "backlog", "scan_capture",
      "iq_swap", "bus_error":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  task automatic run_test();
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, WATCHDOG_NS));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    if (run_known(test_name)) begin
      run_started = 1'b1;
    end
    else begin
      fail($sformatf("no run named test=%s", test_name));
      $finish;
    end
  endtask
