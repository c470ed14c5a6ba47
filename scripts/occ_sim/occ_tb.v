// ----------------------------------------------------------------------------
// occ_tb.v : OCC pulses in capture and from the scan_en rise
// ----------------------------------------------------------------------------

`timescale 1ps/1fs

module occ_tb;

  localparam real MOD_PERIOD  = 888.889;
  localparam real DSP_PERIOD  = 1017.253;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real TOLERANCE   = 2.0;
  localparam      REQUESTS    = 4;
  localparam      RECORDS     = 16;

  // scan_en rise swept from SWEEP_EARLY ps before a functional rise to
  // SWEEP_LATE ps after it
  localparam real SWEEP_EARLY = 100.0;
  localparam real SWEEP_LATE  = 10.0;
  localparam real SWEEP_STEP  = 5.0;

  // Phase step and resolution of the scan_en to scan_clk measurement
  localparam real PHASE_STEP  = 10.0;
  localparam      FINE_STEPS  = 20;
  localparam real RESOLUTION  = 0.25;

  reg clk_mod      = 1'b0;
  reg clk_dsp      = 1'b0;
  reg scan_clk     = 1'b0;
  reg test_mode    = 1'b0;
  reg scan_en      = 1'b0;
  reg test_occ_sel = 1'b0;

  wire mod_out;
  wire dsp_out;

  always #(MOD_PERIOD / 2.0) clk_mod = ~clk_mod;
  always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  dfe_occ #(.SELECT_VALUE(0)) u_occ_mod (
    .clk_in       (clk_mod),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .clk_out      (mod_out)
  );

  dfe_occ #(.SELECT_VALUE(1)) u_occ_dsp (
    .clk_in       (clk_dsp),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .clk_out      (dsp_out)
  );

  // ==========================================================================
  // Domain helpers (0 is clk_mod, 1 is clk_dsp)
  // ==========================================================================

  function real period;
    input integer domain;
    begin
      period = (domain == 0) ? MOD_PERIOD : DSP_PERIOD;
    end
  endfunction

  function [8*7-1:0] name;
    input integer domain;
    begin
      name = (domain == 0) ? "clk_mod" : "clk_dsp";
    end
  endfunction

  function near;
    input real value;
    input real target;
    begin
      near = (value > target - TOLERANCE) && (value < target + TOLERANCE);
    end
  endfunction

  real clock_rise [0:1];

  always @(posedge clk_mod) clock_rise[0] = $realtime;
  always @(posedge clk_dsp) clock_rise[1] = $realtime;

  // ==========================================================================
  // Output pulse records
  // ==========================================================================

  integer pulses      [0:1];
  real    rise_time   [0:2*RECORDS-1];
  real    pulse_width [0:2*RECORDS-1];
  real    last_rise   [0:1];
  reg     high        [0:1];
  integer failures;

  initial begin
    pulses[0] = 0;
    pulses[1] = 0;
    high[0]   = 1'b0;
    high[1]   = 1'b0;
    failures  = 0;
  end

  task fail;
    input [8*72-1:0] message;
    begin
      $display("FAIL %0s", message);
      failures = failures + 1;
    end
  endtask

  task note_rise;
    input integer domain;
    begin
      if (pulses[domain] < RECORDS)
        rise_time[domain*RECORDS + pulses[domain]] = $realtime;
      pulses[domain] = pulses[domain] + 1;
      last_rise[domain] = $realtime;
      high[domain] = 1'b1;
    end
  endtask

  // Every pulse is a whole functional or scan_clk high phase
  task note_fall;
    input integer domain;
    real width;
    begin
      if (high[domain]) begin
        width = $realtime - last_rise[domain];
        if (pulses[domain] > 0 && pulses[domain] <= RECORDS)
          pulse_width[domain*RECORDS + pulses[domain] - 1] = width;
        if (!near(width, period(domain) / 2.0) && !near(width, SCAN_PERIOD / 2.0)) begin
          $display("FAIL %0s output: %0.1f ps pulse at %0.1f ps", name(domain), width, last_rise[domain]);
          failures = failures + 1;
        end
      end
      high[domain] = 1'b0;
    end
  endtask

  always @(posedge mod_out) note_rise(0);
  always @(negedge mod_out) note_fall(0);
  always @(posedge dsp_out) note_rise(1);
  always @(negedge dsp_out) note_fall(1);

  task clear_counts;
    begin
      pulses[0] = 0;
      pulses[1] = 0;
    end
  endtask

  // ==========================================================================
  // Test clock
  // ==========================================================================

  // A tester cycle starts at the scan_clk fall, and scan_clk rises half a
  // period later
  real scan_fall;

  initial scan_fall = 0.0;

  task scan_pulse;
    begin
      #(scan_fall + SCAN_PERIOD / 2.0 - $realtime);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      scan_fall = $realtime;
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Two full functional pulses, one period apart, after the synchronizer
  // (2 to 3 cycles), the request flop and the 16-cycle wait
  task check_pair;
    input integer domain;
    input real    request;
    input         report;
    real first;
    begin
      first = rise_time[domain*RECORDS];
      if (pulses[domain] != 2) begin
        $display("FAIL %0s: %0d pulses per capture request, expected 2", name(domain), pulses[domain]);
        failures = failures + 1;
      end else begin
        if (!near(rise_time[domain*RECORDS + 1] - first, period(domain)))
          fail("pulse spacing is not one functional period");
        if (!near(pulse_width[domain*RECORDS], period(domain) / 2.0))
          fail("pulse is not a full functional high phase");
        if (first - request < 18.0 * period(domain))
          fail("first pulse within 18 functional periods of the scan_en fall");
        if (first - request > 21.0 * period(domain))
          fail("first pulse later than 21 functional cycles after the request");
        if (report)
          $display("%0s: 2 pulses, first %0.1f periods after scan_en fell", name(domain),
                   (first - request) / period(domain));
      end
    end
  endtask

  // scan_en falls 1 to 4.9 ns after a scan_clk fall, and scan_clk runs on as
  // it would to capture into the hclk flip-flops
  reg report_pairs;

  initial report_pairs = 1'b1;

  task capture;
    input integer domain;
    real request;
    begin
      test_occ_sel = domain;
      #(scan_fall + 1000.0 + 97.0 * $urandom_range(0, 40) - $realtime);
      clear_counts;
      scan_en = 1'b0;
      request = $realtime;
      repeat (6) scan_pulse;
      #(1.0);
      check_pair(domain, request, report_pairs);
      if (pulses[1 - domain] != 0) begin
        $display("FAIL %0s pulsed on a %0s capture", name(1 - domain), name(domain));
        failures = failures + 1;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Pulses are counted from the scan_en rise. Exactly one pulse per scan_clk
  // rise must follow, with none before the first. When swallow is set, the
  // first scan_clk pulse may be missing whole, and whole[domain] tells
  // whether it passed.
  reg  whole [0:1];
  real early_width [0:1];

  task check_shift;
    input integer domain;
    input integer cycles;
    input real    start;
    input real    first;
    input         swallow;
    integer base;
    integer cycle;
    reg     aligned;
    begin
      base = domain * RECORDS;
      whole[domain] = 1'b0;
      early_width[domain] = -1.0;
      if (pulses[domain] > 0 && rise_time[base] < first - TOLERANCE) begin
        early_width[domain] = pulse_width[base];
        $display("FAIL %0s: %0.1f ps pulse %0.1f ps after the scan_en rise, before the first scan_clk rise",
                 name(domain), pulse_width[base], rise_time[base] - start);
        failures = failures + 1;
      end else if (pulses[domain] == cycles) begin
        aligned = 1'b1;
        for (cycle = 0; cycle < cycles && cycle < RECORDS; cycle = cycle + 1)
          if (!near(rise_time[base + cycle], first + cycle * SCAN_PERIOD) ||
              !near(pulse_width[base + cycle], SCAN_PERIOD / 2.0))
            aligned = 1'b0;
        if (aligned)
          whole[domain] = 1'b1;
        else
          fail("shift pulses are not the scan_clk pulses");
      end else if (!swallow || pulses[domain] != cycles - 1 || !near(rise_time[base], first + SCAN_PERIOD)) begin
        $display("FAIL %0s: %0d pulses in a shift of %0d scan_clk cycles", name(domain), pulses[domain], cycles);
        failures = failures + 1;
      end
    end
  endtask

  task shift;
    input integer cycles;
    input real    lead;
    input         swallow;
    real start;
    begin
      clear_counts;
      scan_en = 1'b1;
      start = $realtime;
      scan_fall = start + lead - SCAN_PERIOD / 2.0;
      repeat (cycles) scan_pulse;
      #(1.0);
      check_shift(0, cycles, start, start + lead, swallow);
      check_shift(1, cycles, start, start + lead, swallow);
    end
  endtask

  // scan_en rises offset ps before a rise of the domain's functional clock,
  // with scan_clk low
  task shift_at_phase;
    input integer domain;
    input real    offset;
    input integer cycles;
    input real    lead;
    input         swallow;
    real target;
    begin
      target = clock_rise[domain];
      while (target - offset < $realtime + 10.0)
        target = target + period(domain);
      #(target - offset - $realtime);
      shift(cycles, lead, swallow);
    end
  endtask

  // ==========================================================================
  // scan_en rise against the functional clock
  // ==========================================================================

  // After each capture, scan_en rises at one offset from a functional rise,
  // and the shift starts half a scan_clk period later as on the tester
  task sweep_rise;
    input integer domain;
    integer steps;
    integer step;
    integer early;
    integer before;
    real    offset;
    real    narrowest;
    real    widest;
    begin
      steps = $rtoi((SWEEP_EARLY + SWEEP_LATE) / SWEEP_STEP) + 1;
      early = 0;
      narrowest = SCAN_PERIOD;
      widest = 0.0;
      for (step = 0; step < steps; step = step + 1) begin
        offset = SWEEP_EARLY - step * SWEEP_STEP;
        capture(domain);
        before = failures;
        shift_at_phase(domain, offset, 3, SCAN_PERIOD / 2.0, 1'b0);
        if (early_width[domain] >= 0.0) begin
          early = early + 1;
          if (early_width[domain] < narrowest)
            narrowest = early_width[domain];
          if (early_width[domain] > widest)
            widest = early_width[domain];
        end
        if (failures != before && offset >= 0.0)
          $display("  with scan_en %0.1f ps before a %0s rise", offset, name(domain));
        else if (failures != before)
          $display("  with scan_en %0.1f ps after a %0s rise", -offset, name(domain));
      end
      if (early == 0)
        $display("%0s scan_en sweep: %0d offsets from %0.0f ps before to %0.0f ps after a rise, no pulse before the first scan_clk rise",
                 name(domain), steps, SWEEP_EARLY, SWEEP_LATE);
      else
        $display("%0s scan_en sweep: %0d offsets from %0.0f ps before to %0.0f ps after a rise, %0d with a pulse before the first scan_clk rise, %0.1f to %0.1f ps wide",
                 name(domain), steps, SWEEP_EARLY, SWEEP_LATE, early, narrowest, widest);
    end
  endtask

  // Shortest time from the scan_en rise, offset ps before a functional rise,
  // to a first scan_clk rise that still reaches the domain's output, found
  // by bisection
  task shortest_lead;
    input  integer domain;
    input  real    offset;
    output real    lead;
    real low;
    real middle;
    begin
      low = 0.0;
      lead = SCAN_PERIOD / 2.0;
      capture(domain);
      shift_at_phase(domain, offset, 2, lead, 1'b1);
      if (!whole[domain])
        fail("first scan_clk pulse lost half a scan_clk period after the scan_en rise");
      while (lead - low > RESOLUTION) begin
        middle = (low + lead) / 2.0;
        capture(domain);
        shift_at_phase(domain, offset, 2, middle, 1'b1);
        if (whole[domain])
          lead = middle;
        else
          low = middle;
      end
    end
  endtask

  // Every phase over one functional period, then fine steps around the worst
  task measure_lead;
    input integer domain;
    integer steps;
    integer step;
    real    offset;
    real    coarse;
    real    lead;
    real    worst;
    real    worst_offset;
    begin
      steps = $rtoi(period(domain) / PHASE_STEP);
      worst = 0.0;
      worst_offset = 0.0;
      for (step = 0; step < steps; step = step + 1) begin
        offset = step * PHASE_STEP;
        shortest_lead(domain, offset, lead);
        if (lead > worst) begin
          worst = lead;
          worst_offset = offset;
        end
      end

      coarse = worst_offset;
      for (step = -FINE_STEPS; step <= FINE_STEPS; step = step + 1) begin
        offset = coarse + step * PHASE_STEP / FINE_STEPS;
        shortest_lead(domain, offset, lead);
        if (lead > worst) begin
          worst = lead;
          worst_offset = offset;
        end
      end

      $display("%0s: first scan_clk pulse whole from %0.1f ps (%0.2f periods) after the scan_en rise, worst with scan_en %0.1f ps before a rise",
               name(domain), worst, worst / period(domain), worst_offset);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer request;

  initial begin
    // Functional mode
    #(50000.0);
    clear_counts;
    #(100000.0);
    if (pulses[0] < 111 || pulses[0] > 113 || pulses[1] < 97 || pulses[1] > 99)
      fail("functional clocks do not pass in func mode");

    // Test mode entry with scan_en and scan_clk low closes both gates
    test_mode = 1'b1;
    #(10000.0);
    scan_fall = $realtime;

    // Shift, then capture on each domain in turn
    for (request = 0; request < REQUESTS; request = request + 1) begin
      shift(5, SCAN_PERIOD / 2.0, 1'b0);
      capture(request % 2);
    end
    shift(5, SCAN_PERIOD / 2.0, 1'b0);

    // scan_en rise near each functional rise
    report_pairs = 1'b0;
    sweep_rise(0);
    sweep_rise(1);

    // Shortest scan_en to scan_clk time
    measure_lead(0);
    measure_lead(1);

    if (failures == 0)
      $display("OCC SIM PASS");
    else
      $display("OCC SIM FAIL (%0d)", failures);
    $finish;
  end

endmodule
