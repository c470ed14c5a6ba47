// ----------------------------------------------------------------------------
// modulator_source.svh : modulator stream and expected words
// ----------------------------------------------------------------------------

  localparam int MAX_PAIRS      = 16384;
  localparam int MAX_WORDS      = 4096;
  localparam int MAX_TAP_EDGES  = 8192;
  localparam int CANCEL_TAPS    = 3;
  localparam int TAP_WORD_BITS  = 48 * CANCEL_TAPS;
  localparam int LEAD_IN        = 512;

  // Rising clk_mod edges from rst_mod_n high to the release edge, which
  // samples pair 0 of the stream
  localparam int RELEASE_EDGE   = 5;

  // Phase p is the expected stream for the pairs delayed by p edges. A
  // release one or two edges late gives phase 3 or 2 with the words one place
  // on. The domain reset ends 4 to 5 edges after the port rises, which allows
  // phases 0 and 3.
  localparam int PHASES          = 4;
  localparam bit [3:0] ALLOWED_PHASES = 4'b1001;

  // Edge of the epoch at which the first halfband-2 word is written, and the
  // spacing of the words after it
  localparam int FIRST_WORD_EDGE = 86;
  localparam int WORD_EDGES      = 4;

  // Modulator inputs change this long after a rising clk_mod edge
  localparam real MOD_SKEW = 0.15;

  // --------------------------------------------------------------------------
  // Stream and expected files
  // --------------------------------------------------------------------------

  // One spare top bit marks entries that the file did not fill
  logic [16:0] mod_pairs [MAX_PAIRS];
  int          mod_pair_count;
  logic [28:0] hb2_words [PHASES][MAX_WORDS];
  int          hb2_count [PHASES];
  logic [TAP_WORD_BITS:0] tap_words [MAX_TAP_EDGES];
  int          tap_count;
  string       stream_name;

  task automatic load_stream(string case_name, string config_name, bit with_taps);
    for (int n = 0; n < MAX_PAIRS; n++)
      mod_pairs[n] = 17'h1_0000;
    $readmemh({"tests/cases/", case_name, "_mod.hex"}, mod_pairs);
    mod_pair_count = 0;
    while (mod_pair_count < MAX_PAIRS && !mod_pairs[mod_pair_count][16])
      mod_pair_count = mod_pair_count + 1;
    if (mod_pair_count == 0)
      fail($sformatf("stream file of %s missing or empty", case_name));
    load_expected(case_name, config_name, with_taps);
  endtask

  // Only the expected words change with the estimator settings
  task automatic load_expected(string case_name, string config_name, bit with_taps);
    logic [28:0] words [MAX_WORDS];
    for (int phase = 0; phase < PHASES; phase++) begin
      hb2_count[phase] = 0;
      if (!ALLOWED_PHASES[phase])
        continue;
      for (int n = 0; n < MAX_WORDS; n++)
        words[n] = {1'b1, 28'd0};
      if (phase == 0)
        $readmemh({"tests/cases/", case_name, "_", config_name, "_hb2.hex"}, words);
      else
        $readmemh($sformatf("tests/cases/%s_%s_hb2_p%0d.hex", case_name, config_name, phase), words);
      while (hb2_count[phase] < MAX_WORDS && !words[hb2_count[phase]][28])
        hb2_count[phase] = hb2_count[phase] + 1;
      for (int n = 0; n < MAX_WORDS; n++)
        hb2_words[phase][n] = words[n];
      if (hb2_count[phase] == 0)
        fail($sformatf("expected words of %s_%s phase %0d missing", case_name, config_name, phase));
    end
    tap_count = 0;
    if (with_taps) begin
      for (int n = 0; n < MAX_TAP_EDGES; n++)
        tap_words[n] = {1'b1, TAP_WORD_BITS'(0)};
      $readmemh({"tests/cases/", case_name, "_", config_name, "_taps.hex"}, tap_words);
      while (tap_count < MAX_TAP_EDGES && !tap_words[tap_count][TAP_WORD_BITS])
        tap_count = tap_count + 1;
    end
    stream_name = {case_name, "_", config_name};
    if (with_taps && tap_count == 0)
      fail($sformatf("tap file of %s missing or empty", stream_name));
  endtask

  // --------------------------------------------------------------------------
  // Edge count and stream player
  // --------------------------------------------------------------------------

  // epoch_edge is the index of the last rising clk_mod edge within the
  // current epoch, counted from the release edge (0), negative before it
  event epoch_begin;
  int  edges_since_release;
  int  epoch_edge;

  // Random pairs throughout, for runs that keep the filter held
  bit  mod_random;

  initial begin
    mod_random = 1'b0;
    edges_since_release = 0;
    epoch_edge = -RELEASE_EDGE;
    mod_pair_count = 0;
    tap_count = 0;
    for (int phase = 0; phase < PHASES; phase++)
      hb2_count[phase] = 0;
  end

  always @(posedge clk_mod) begin
    logic [15:0] pair;
    int          next_index;

    if (!rst_mod_n) begin
      edges_since_release = 0;
      epoch_edge = -RELEASE_EDGE;
    end
    else begin
      edges_since_release = edges_since_release + 1;
      epoch_edge = edges_since_release - RELEASE_EDGE;
      if (epoch_edge == 0)
        -> epoch_begin;
    end

    // Random pairs while the port reset is low test that they are dropped.
    // Zeros between its rise and the release edge keep every allowed phase
    // equal to a delayed copy of the stream.
    next_index = epoch_edge + 1;
    if (!rst_mod_n || mod_random)
      pair = random_next();
    else if (next_index >= 0 && next_index < mod_pair_count)
      pair = mod_pairs[next_index][15:0];
    else
      pair = 16'd0;

    #(MOD_SKEW);
    mod_i0 = pair[15:12];
    mod_q0 = pair[11:8];
    mod_i1 = pair[7:4];
    mod_q1 = pair[3:0];
  end

  // Word index of the stream written at or before the given epoch edge
  function automatic int word_at_edge(int edge_index);
    if (edge_index < FIRST_WORD_EDGE)
      return -1;
    return (edge_index - FIRST_WORD_EDGE) / WORD_EDGES;
  endfunction

  function automatic logic [23:0] tap_part(int edge_index, int tap, bit imaginary);
    logic [TAP_WORD_BITS:0] word;
    word = tap_words[edge_index];
    return word[TAP_WORD_BITS - 1 - 48 * tap - (imaginary ? 24 : 0) -: 24];
  endfunction
