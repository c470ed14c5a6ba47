// ----------------------------------------------------------------------------
// output_checker.svh : reference channel filter and output check
// ----------------------------------------------------------------------------

  localparam int OUTPUT_SHIFT   = 11;
  localparam int MAX_TAPS       = 192;
  localparam int MAX_CANDIDATES = 256;

  localparam int CHECK_OFF     = 0;
  localparam int CHECK_SEARCH  = 1;
  localparam int CHECK_LOCKED  = 2;

  // A FIFO word arrives every 3.5 clk_dsp cycles, and a strobe may come this
  // many cycles later than the D words of its output
  localparam int CADENCE_SLACK = 3;

  // --------------------------------------------------------------------------
  // Bench copy of the coefficient banks and decimation
  // --------------------------------------------------------------------------

  int coef_re [MAX_TAPS];
  int coef_im [MAX_TAPS];
  int decimation;

  // --------------------------------------------------------------------------
  // Checker state
  // --------------------------------------------------------------------------

  // The phase of the expected stream is found once per clk_mod epoch
  int  epoch_phase;
  int  check_state;
  int  check_phase;
  int  check_start;
  int  check_index;
  int  candidate_phase [MAX_CANDIDATES];
  int  candidates [MAX_CANDIDATES];
  int  candidate_count;
  bit  check_stopping;
  real check_stop_deadline;
  int  output_count;
  int  exact_count;
  int  search_count;

  // Cycle stamps for the throughput figure
  longint dsp_cycle;
  longint first_stamp;
  longint last_stamp;
  int     stamped_outputs;
  bit     stamping;

  // IQ_SWAP in force, and the changes still inside their crossing window
  localparam int EDGE_RING     = 64;
  localparam int SWAP_QUEUE    = 8;
  localparam int SWAP_RECORDS  = 1024;
  localparam int TAKE_STRAIGHT = 1;
  localparam int TAKE_SWAPPED  = 2;

  real    dsp_edge_time [EDGE_RING];
  bit     swap_setting;
  int     swap_setting_id;
  int     swap_queued;
  bit     swap_value [SWAP_QUEUE];
  longint swap_edge_one [SWAP_QUEUE];
  bit     swap_coincident [SWAP_QUEUE];
  int     swap_id [SWAP_QUEUE];
  int     swap_next_id;
  longint swap_retired_edge_one;
  bit     swap_retired_change;

  // Samples judged near each change, and samples judged surely with each
  // change's value before the next one
  int     swap_near_old;
  int     swap_near_new;
  int     swap_settled [SWAP_RECORDS];

  // Samples on edge 4 that showed the old and the new setting
  int     swap_edge4_old;
  int     swap_edge4_new;

  // Bus checks between strobes and on the strobe cadence
  bit          steady_check_on;
  bit          steady_known;
  logic [15:0] steady_i;
  logic [15:0] steady_q;
  int          cadence_limit;
  longint      cadence_last;
  int          cadence_longest;

  initial begin
    check_state = CHECK_OFF;
    check_phase = 0;
    epoch_phase = -1;
    check_start = 0;
    check_index = 0;
    candidate_count = 0;
    check_stopping = 1'b0;
    check_stop_deadline = 0.0;
    output_count = 0;
    exact_count = 0;
    search_count = 0;
    dsp_cycle = 0;
    first_stamp = 0;
    last_stamp = 0;
    stamped_outputs = 0;
    stamping = 1'b0;
    swap_setting = 1'b0;
    swap_setting_id = 0;
    swap_queued = 0;
    swap_next_id = 1;
    swap_retired_edge_one = 0;
    swap_retired_change = 1'b0;
    swap_near_old = 0;
    swap_near_new = 0;
    swap_edge4_old = 0;
    swap_edge4_new = 0;
    for (int n = 0; n < SWAP_RECORDS; n++)
      swap_settled[n] = 0;
    for (int n = 0; n < EDGE_RING; n++)
      dsp_edge_time[n] = -1.0;
    steady_check_on = 1'b0;
    steady_known = 1'b0;
    steady_i = 16'd0;
    steady_q = 16'd0;
    cadence_limit = 0;
    cadence_last = -1;
    cadence_longest = 0;
    decimation = 4;
    for (int n = 0; n < MAX_TAPS; n++) begin
      coef_re[n] = 0;
      coef_im[n] = 0;
    end
  end

  function automatic int sign_extend14(logic [13:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [15:0] round_output(longint sum);
    longint shifted;
    shifted = (sum + (64'sd1 <<< (OUTPUT_SHIFT - 1))) >>> OUTPUT_SHIFT;
    if (shifted > 32767)
      shifted = 32767;
    if (shifted < -32768)
      shifted = -32768;
    return shifted[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Reference filter
  // --------------------------------------------------------------------------

  // y[m] = sum over n of h[n] x[start + mD - n], samples before start taken as
  // zero. Returns 0 when the stream does not reach far enough.
  function automatic bit expected_output(int phase, int start, int index, output logic [15:0] value_i,
                                         output logic [15:0] value_q);
    longint sum_i;
    longint sum_q;
    int     newest;
    int     taps;
    sum_i = 0;
    sum_q = 0;
    newest = index * decimation;
    taps = 12 * decimation;
    value_i = 16'd0;
    value_q = 16'd0;
    if (start + newest >= hb2_count[phase])
      return 1'b0;
    for (int n = 0; n < taps && n <= newest; n++) begin
      int sample_i;
      int sample_q;
      sample_i = sign_extend14(hb2_words[phase][start + newest - n][27:14]);
      sample_q = sign_extend14(hb2_words[phase][start + newest - n][13:0]);
      sum_i = sum_i + longint'(coef_re[n]) * sample_i - longint'(coef_im[n]) * sample_q;
      sum_q = sum_q + longint'(coef_re[n]) * sample_q + longint'(coef_im[n]) * sample_i;
    end
    value_i = round_output(sum_i);
    value_q = round_output(sum_q);
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Checker control
  // --------------------------------------------------------------------------

  // A new alignment: the first word read after release can be any word whose
  // index lies in the window, and the outputs decide which
  function automatic void check_search(int first, int last);
    if (first < 0)
      first = 0;
    candidate_count = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (ALLOWED_PHASES[phase] && (epoch_phase < 0 || epoch_phase == phase)) begin
        for (int start = first; start <= last && start < hb2_count[phase] && candidate_count < MAX_CANDIDATES;
             start++) begin
          candidate_phase[candidate_count] = phase;
          candidates[candidate_count] = start;
          candidate_count = candidate_count + 1;
        end
      end
    end
    check_index = 0;
    check_state = CHECK_SEARCH;
    check_stopping = 1'b0;
    search_count = search_count + 1;
  endfunction

  // Word 0 of a new epoch, in the phases that the specification allows. A
  // release one or two edges late is phase 3 or 2 with the words one place on.
  function automatic void check_search_epoch();
    candidate_count = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (ALLOWED_PHASES[phase]) begin
        candidate_phase[candidate_count] = phase;
        candidates[candidate_count] = phase < 2 ? 0 : 1;
        candidate_count = candidate_count + 1;
      end
    end
    check_index = 0;
    check_state = CHECK_SEARCH;
    check_stopping = 1'b0;
    search_count = search_count + 1;
  endfunction

  // Outputs may go on, exact, until the deadline and must stop after it
  function automatic void check_stop(real settle_ns);
    if (!check_stopping || $realtime + settle_ns < check_stop_deadline)
      check_stop_deadline = $realtime + settle_ns;
    check_stopping = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // IQ_SWAP windows
  // --------------------------------------------------------------------------

  // A CTRL word sent on the hclk edge at start_time (or the hresetn default
  // from that time) gives the sample loaded on clk_dsp edge k after it the old
  // setting for k <= 3, either for k = 4 and the new one from k = 5. A clk_dsp
  // edge at exactly start_time may act as edge 1, so it widens the window by
  // one edge on the early side.
  function automatic int swap_change(real start_time, bit value);
    longint first;
    bit     coincident;
    int     id;
    first = dsp_cycle + 1;
    coincident = 1'b0;
    for (longint n = dsp_cycle; n > 0 && n > dsp_cycle - EDGE_RING; n--) begin
      if (dsp_edge_time[n % EDGE_RING] > start_time) begin
        first = n;
      end
      else begin
        coincident = dsp_edge_time[n % EDGE_RING] == start_time;
        break;
      end
    end

    // Without clk_dsp edges (scan) nothing is judged, so the oldest goes
    if (swap_queued == SWAP_QUEUE)
      swap_retire(swap_edge_one[0] + 4);

    id = swap_next_id;
    swap_next_id = swap_next_id % (SWAP_RECORDS - 1) + 1;
    swap_settled[id] = 0;
    swap_value[swap_queued] = value;
    swap_edge_one[swap_queued] = first;
    swap_coincident[swap_queued] = coincident;
    swap_id[swap_queued] = id;
    swap_queued = swap_queued + 1;
    return id;
  endfunction

  // Changes whose window ends before the given load edge are in force
  function automatic void swap_retire(longint load_edge);
    while (swap_queued > 0 && load_edge >= swap_edge_one[0] + 4) begin
      swap_retired_change = swap_value[0] != swap_setting;
      swap_retired_edge_one = swap_edge_one[0];
      swap_setting = swap_value[0];
      swap_setting_id = swap_id[0];
      for (int n = 1; n < swap_queued; n++) begin
        swap_value[n - 1] = swap_value[n];
        swap_edge_one[n - 1] = swap_edge_one[n];
        swap_coincident[n - 1] = swap_coincident[n];
        swap_id[n - 1] = swap_id[n];
      end
      swap_queued = swap_queued - 1;
    end
  endfunction

  // Settings that a sample loaded on the given edge may have
  function automatic int swap_take(longint load_edge);
    int  take;
    int  edge_number;
    bit  sure;
    take = swap_setting ? TAKE_SWAPPED : TAKE_STRAIGHT;
    sure = 1'b1;
    if (swap_queued > 0 && swap_value[0] != swap_setting) begin
      edge_number = int'(load_edge - swap_edge_one[0]) + 1 + swap_coincident[0];
      if (edge_number >= 4) begin
        take = TAKE_STRAIGHT | TAKE_SWAPPED;
        sure = 1'b0;
      end
      else if (edge_number >= 2) begin
        swap_near_old = swap_near_old + 1;
      end
    end
    if (swap_retired_change && load_edge - swap_retired_edge_one + 1 inside {[5:6]})
      swap_near_new = swap_near_new + 1;
    if (sure)
      swap_settled[swap_setting_id] = swap_settled[swap_setting_id] + 1;
    return take;
  endfunction

  function automatic bit output_matches(int take, logic [15:0] want_i, logic [15:0] want_q,
                                        logic [15:0] seen_i, logic [15:0] seen_q);
    if ((take & TAKE_STRAIGHT) != 0 && seen_i == want_i && seen_q == want_q)
      return 1'b1;
    return (take & TAKE_SWAPPED) != 0 && seen_i == want_q && seen_q == want_i;
  endfunction

  // A sample whose parts are equal shows neither setting
  function automatic void swap_count_edge4(int take, logic [15:0] want_i, logic [15:0] want_q,
                                           logic [15:0] seen_i, logic [15:0] seen_q);
    bit swapped;
    if (take != (TAKE_STRAIGHT | TAKE_SWAPPED) || want_i == want_q)
      return;
    swapped = seen_i != want_i || seen_q != want_q;
    if (swapped == swap_setting)
      swap_edge4_old = swap_edge4_old + 1;
    else
      swap_edge4_new = swap_edge4_new + 1;
  endfunction

  function automatic string take_name(int take);
    if (take == TAKE_SWAPPED)
      return "swapped";
    if (take == TAKE_STRAIGHT)
      return "straight";
    return "either";
  endfunction

  function automatic string expected_text(int take, logic [15:0] want_i, logic [15:0] want_q);
    string straight;
    string swapped;
    straight = $sformatf("(%0d, %0d)", $signed(want_i), $signed(want_q));
    swapped = $sformatf("(%0d, %0d) swapped", $signed(want_q), $signed(want_i));
    if (take == TAKE_SWAPPED)
      return swapped;
    if (take == TAKE_STRAIGHT)
      return straight;
    return {straight, " or ", swapped};
  endfunction

  // Strobe cadence and steady buses, for stretches in which the engines run
  function automatic void output_watch(int decim);
    steady_check_on = decim > 0;
    steady_known = 1'b0;
    cadence_limit = decim > 0 ? CADENCE_SLACK + 7 * decim / 2 : 0;
    cadence_last = -1;
  endfunction

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  bit output_check_on;

  initial output_check_on = 1'b0;

  task automatic check_output(logic [15:0] seen_i, logic [15:0] seen_q);
    logic [15:0] want_i;
    logic [15:0] want_q;
    int          take;
    output_count = output_count + 1;
    take = swap_take(dsp_cycle - 1);

    if (check_stopping && $realtime > check_stop_deadline) begin
      check_state = CHECK_OFF;
      check_stopping = 1'b0;
    end

    case (check_state)
      CHECK_OFF: begin
        fail($sformatf("out_valid while the filter is held, idle or in reset (out %0d, %0d)",
                       $signed(seen_i), $signed(seen_q)));
      end

      CHECK_SEARCH: begin
        int kept;
        kept = 0;
        for (int c = 0; c < candidate_count; c++) begin
          if (expected_output(candidate_phase[c], candidates[c], check_index, want_i, want_q) &&
              output_matches(take, want_i, want_q, seen_i, seen_q)) begin
            candidate_phase[kept] = candidate_phase[c];
            candidates[kept] = candidates[c];
            kept = kept + 1;
          end
        end
        candidate_count = kept;
        if (kept == 0) begin
          fail($sformatf("output %0d after release (%0d, %0d) matches no start in the window (%s)",
                         check_index, $signed(seen_i), $signed(seen_q), take_name(take)));
          check_state = CHECK_OFF;
        end
        else begin
          check_index = check_index + 1;
          exact_count = exact_count + 1;
          if (kept == 1) begin
            check_phase = candidate_phase[0];
            check_start = candidates[0];
            epoch_phase = check_phase;
            check_state = CHECK_LOCKED;
          end
        end
      end

      CHECK_LOCKED: begin
        if (!expected_output(check_phase, check_start, check_index, want_i, want_q)) begin
          fail("output beyond the end of the expected stream");
          check_state = CHECK_OFF;
        end
        else if (!output_matches(take, want_i, want_q, seen_i, seen_q)) begin
          fail($sformatf("output %0d from word %0d of %s: (%0d, %0d), expected %s",
                         check_index, check_start, stream_name, $signed(seen_i), $signed(seen_q),
                         expected_text(take, want_i, want_q)));
          check_index = check_index + 1;
        end
        else begin
          swap_count_edge4(take, want_i, want_q, seen_i, seen_q);
          check_index = check_index + 1;
          exact_count = exact_count + 1;
        end
      end

      default: ;
    endcase
  endtask

  always @(posedge clk_dsp) begin
    dsp_cycle = dsp_cycle + 1;
    dsp_edge_time[dsp_cycle % EDGE_RING] = $realtime;
    swap_retire(dsp_cycle - 1);
    if (output_check_on)
      check_buses();
    if (output_check_on && out_valid === 1'b1) begin
      check_output(out_i, out_q);
      if (stamping) begin
        if (stamped_outputs == 0)
          first_stamp = dsp_cycle;
        last_stamp = dsp_cycle;
        stamped_outputs = stamped_outputs + 1;
      end
    end
  end

  // Between strobes both buses keep the last sample, whatever IQ_SWAP does
  task automatic check_buses();
    if (out_valid === 1'b1) begin
      if (cadence_limit > 0 && cadence_last >= 0) begin
        if (dsp_cycle - cadence_last > cadence_longest)
          cadence_longest = int'(dsp_cycle - cadence_last);
        if (dsp_cycle - cadence_last > cadence_limit)
          fail($sformatf("gap of %0d clk_dsp cycles between strobes, at most %0d expected",
                         dsp_cycle - cadence_last, cadence_limit));
      end
      cadence_last = dsp_cycle;
      steady_i = out_i;
      steady_q = out_q;
      steady_known = 1'b1;
    end
    else if (steady_check_on && steady_known && (out_i !== steady_i || out_q !== steady_q)) begin
      fail_rule(5, $sformatf("outputs changed between strobes from (%0d, %0d) to (%0d, %0d)",
                             $signed(steady_i), $signed(steady_q), $signed(out_i), $signed(out_q)));
    end
  endtask
