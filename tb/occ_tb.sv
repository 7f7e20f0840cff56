// Clock controller testbench: functional, shift and capture clocks at clk_out

module occ_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int CONTROLLERS = 2;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SETTLE_CYCLES = 4.0;
  localparam int SHIFT_LENGTH = 16;
  localparam int MAX_REGISTER_LENGTH = 16;
  localparam real EPSILON = 0.001;

  // Controller A runs at 900 MHz unless +core_period_ns gives another period,
  // and B at 800 MHz. With periods in whole picoseconds the start offsets keep
  // every PLL edge off the 1 ps grid on which scan_clk and scan_en change, so
  // each edge at clk_out has exactly one source.
  real pll_period [CONTROLLERS] = '{1.111, 1.25};
  localparam real PLL_OFFSET [CONTROLLERS] = '{0.1237, 0.3331};
  localparam string NAME [CONTROLLERS] = '{"occ_core", "occ_mem"};

  typedef enum int {
    SOURCE_NONE,
    SOURCE_PLL,
    SOURCE_SCAN
  } source_e;

  logic [CONTROLLERS-1:0] pll_clk = '0;
  logic                   scan_clk = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [CONTROLLERS-1:0] cfg_si = '0;
  wire  [CONTROLLERS-1:0] cfg_so;
  wire  [CONTROLLERS-1:0] clk_out;

  occ_core u_occ_core (
    .pll_clk   (pll_clk[0]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .cfg_si    (cfg_si[0]),
    .cfg_so    (cfg_so[0]),
    .clk_out   (clk_out[0])
  );

  occ_mem u_occ_mem (
    .pll_clk   (pll_clk[1]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .cfg_si    (cfg_si[1]),
    .cfg_so    (cfg_so[1]),
    .clk_out   (clk_out[1])
  );

  // Failures
  int errors = 0;
  int count_offset = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $error("BENCH FAIL %s", message);
    end
  endfunction

  // PLL clocks
  real pll_rise_time [CONTROLLERS] = '{-1.0, -1.0};
  real pll_fall_time [CONTROLLERS] = '{-1.0, -1.0};

  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_pll
    initial begin
      #(PLL_OFFSET[c]);
      forever begin
        pll_rise_time[c] = $realtime;
        pll_clk[c] = 1'b1;
        #(pll_period[c] / 2.0);
        pll_fall_time[c] = $realtime;
        pll_clk[c] = 1'b0;
        #(pll_period[c] / 2.0);
      end
    end
  end

  // Scan clock and the shift model
  // The generator decides whether a rising edge shifts before it raises
  // scan_clk, from the values that the flip-flops see at that edge. Before
  // each capture one low phase is stretched by a random 0 to 1.249 ns,
  // because 10 ns is a whole number of 800 MHz periods, and of 1 GHz periods
  // at the fast grade, so those clocks would otherwise keep one phase against
  // scan_clk. The stretches add up, so the sampling of scan_en walks over the
  // whole period of either PLL clock.
  bit  scan_clk_run = 1'b0;
  real scan_low_stretch = 0.0;
  real scan_rise_time = -1.0;
  real scan_fall_time = -1.0;
  bit  shift_edge = 1'b0;
  int  shift_count = 0;
  logic [MAX_REGISTER_LENGTH-1:0] cfg_model [CONTROLLERS];
  int  register_length [CONTROLLERS] = '{0, 0};

  always begin
    #(SCAN_PERIOD / 2.0 + scan_low_stretch);
    scan_low_stretch = 0.0;
    if (scan_clk_run) begin
      shift_edge = (test_mode === 1'b1) && (scan_en === 1'b1);
      if (shift_edge) begin
        shift_count++;
        for (int c = 0; c < CONTROLLERS; c++) begin
          cfg_model[c] = {cfg_model[c][MAX_REGISTER_LENGTH-2:0], cfg_si[c]};
        end
      end
      scan_rise_time = $realtime;
      scan_clk = 1'b1;
    end
    #(SCAN_PERIOD / 2.0);
    if (scan_clk) begin
      scan_fall_time = $realtime;
      scan_clk = 1'b0;
    end
  end

  // Capture records, opened when scan_en falls and closed at the next shift
  bit  checking = 1'b0;
  bit  capture_open = 1'b0;
  real sample_time = 0.0;
  int  capture_pulses [CONTROLLERS];
  real first_pulse_time [CONTROLLERS];
  real capture_shortest [CONTROLLERS];
  real sample_phase [CONTROLLERS][$];

  // Phase and pulse statistics
  real     out_rise_time [CONTROLLERS] = '{-1.0, -1.0};
  real     out_fall_time [CONTROLLERS] = '{-1.0, -1.0};
  source_e pulse_source [CONTROLLERS] = '{SOURCE_NONE, SOURCE_NONE};
  source_e last_source [CONTROLLERS] = '{SOURCE_NONE, SOURCE_NONE};
  real     shortest_high [CONTROLLERS] = '{1.0e9, 1.0e9};
  real     shortest_low [CONTROLLERS] = '{1.0e9, 1.0e9};
  int      functional_pulses [CONTROLLERS] = '{0, 0};
  int      shift_pulses [CONTROLLERS] = '{0, 0};
  int      capture_total [CONTROLLERS] = '{0, 0};

  function automatic real half_period(int c, source_e source);
    if (source == SOURCE_SCAN) begin
      return SCAN_PERIOD / 2.0;
    end
    return pll_period[c] / 2.0;
  endfunction

  // Fraction of a PLL period since the last rising PLL edge
  function automatic real pll_phase(int c, real time_ns);
    real cycles;

    cycles = (time_ns - PLL_OFFSET[c]) / pll_period[c];
    return cycles - $floor(cycles);
  endfunction

  // Widest part of the PLL period in which scan_en was never sampled. Equal
  // phases count once, so captures that all keep one phase leave a whole
  // period unswept.
  function automatic real widest_phase_gap(int c);
    real widest;
    real nearest;
    real ahead;

    widest = 0.0;
    for (int i = 0; i < sample_phase[c].size(); i++) begin
      nearest = 1.0;
      for (int j = 0; j < sample_phase[c].size(); j++) begin
        ahead = sample_phase[c][j] - sample_phase[c][i];
        if (ahead < 0.0) begin
          ahead += 1.0;
        end
        if (ahead * pll_period[c] > EPSILON && ahead < nearest) begin
          nearest = ahead;
        end
      end
      if (nearest > widest) begin
        widest = nearest;
      end
    end
    return widest * pll_period[c];
  endfunction

  function automatic void note_phase(int c, real phase);
    if (capture_open && phase < capture_shortest[c]) begin
      capture_shortest[c] = phase;
    end
  endfunction

  function automatic void clock_rose(int c);
    real     now;
    bit      pll_edge;
    bit      scan_edge;
    source_e source;
    real     low;
    real     bound;

    now = $realtime;
    pll_edge = (pll_clk[c] === 1'b1) && (pll_rise_time[c] == now);
    scan_edge = (scan_clk === 1'b1) && (scan_rise_time == now);
    source = SOURCE_NONE;

    if (test_mode !== 1'b1) begin
      if (pll_edge) begin
        source = SOURCE_PLL;
        functional_pulses[c]++;
      end else begin
        fail($sformatf("%s: clk_out rose at %.4f ns in functional mode with no PLL edge", NAME[c], now));
      end
    end else if (scan_edge && shift_edge) begin
      source = SOURCE_SCAN;
      shift_pulses[c]++;
    end else if (pll_edge) begin
      source = SOURCE_PLL;
      if (scan_en !== 1'b0) begin
        fail($sformatf("%s: PLL pulse at %.4f ns in shift mode", NAME[c], now));
      end else if (!capture_open) begin
        fail($sformatf("%s: PLL pulse at %.4f ns outside a capture", NAME[c], now));
      end else begin
        if (capture_pulses[c] == 0) begin
          first_pulse_time[c] = now;
        end
        capture_pulses[c]++;
      end
    end else if (scan_edge) begin
      fail($sformatf("%s: scan_clk pulse at %.4f ns with scan_en low", NAME[c], now));
      source = SOURCE_SCAN;
    end else begin
      fail($sformatf("%s: clk_out rose at %.4f ns at no edge of its clocks", NAME[c], now));
    end

    // Low phase, against the faster clock on either side of it
    if (out_fall_time[c] >= 0.0 && source != SOURCE_NONE) begin
      low = now - out_fall_time[c];
      bound = half_period(c, source);
      if (half_period(c, last_source[c]) < bound) begin
        bound = half_period(c, last_source[c]);
      end
      if (low < bound - EPSILON) begin
        fail($sformatf("%s: low phase of %.4f ns before %.4f ns, under %.4f ns", NAME[c], low, now, bound));
      end
      if (low < shortest_low[c]) begin
        shortest_low[c] = low;
      end
      note_phase(c, low);
    end

    out_rise_time[c] = now;
    pulse_source[c] = source;
  endfunction

  function automatic void clock_fell(int c);
    real now;
    real high;
    bit  own_edge;

    now = $realtime;
    high = now - out_rise_time[c];
    own_edge = 1'b0;
    if (pulse_source[c] == SOURCE_PLL) begin
      own_edge = (pll_clk[c] === 1'b0) && (pll_fall_time[c] == now);
    end else if (pulse_source[c] == SOURCE_SCAN) begin
      own_edge = (scan_clk === 1'b0) && (scan_fall_time == now);
    end

    // A pulse must end at the next fall of its own clock
    if (out_rise_time[c] >= 0.0 && pulse_source[c] != SOURCE_NONE) begin
      if (!own_edge) begin
        fail($sformatf("%s: pulse from %.4f ns ended at %.4f ns, not at a fall of its clock", NAME[c], out_rise_time[c], now));
      end
      if (high < half_period(c, pulse_source[c]) - EPSILON) begin
        fail($sformatf("%s: high phase of %.4f ns at %.4f ns, under %.4f ns", NAME[c], high, now, half_period(c, pulse_source[c])));
      end else if (high > half_period(c, pulse_source[c]) + EPSILON) begin
        fail($sformatf("%s: high phase of %.4f ns at %.4f ns spans more than one pulse of its clock", NAME[c], high, now));
      end
      if (high < shortest_high[c]) begin
        shortest_high[c] = high;
      end
      note_phase(c, high);
    end

    out_fall_time[c] = now;
    last_source[c] = pulse_source[c];
  endfunction

  // Monitors at clk_out
  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_monitor
    always @(clk_out[c]) begin
      if (checking) begin
        if ($isunknown(clk_out[c])) begin
          fail($sformatf("%s: clk_out is %b at %.4f ns", NAME[c], clk_out[c], $realtime));
        end else if (clk_out[c]) begin
          clock_rose(c);
        end else begin
          clock_fell(c);
        end
      end
    end

    // Functional mode: clk_out follows the PLL clock
    always @(pll_clk[c]) begin
      if (checking && test_mode === 1'b0) begin
        #0.01;
        if (test_mode === 1'b0 && clk_out[c] !== pll_clk[c]) begin
          fail($sformatf("%s: clk_out is %b, PLL clock %b at %.4f ns in functional mode", NAME[c], clk_out[c], pll_clk[c], $realtime));
        end
      end
    end

    // Shift mode: every shift edge reaches clk_out
    always @(posedge scan_clk) begin
      if (checking && shift_edge) begin
        #0.01;
        if (clk_out[c] !== 1'b1 || out_rise_time[c] != scan_rise_time) begin
          fail($sformatf("%s: no clk_out pulse for the shift edge at %.4f ns", NAME[c], scan_rise_time));
        end
      end
    end

    // Control register: shifts only on shift edges, holds otherwise
    always @(negedge scan_clk) begin
      if (register_length[c] > 0 && cfg_so[c] !== cfg_model[c][register_length[c]-1]) begin
        fail($sformatf("%s: cfg_so is %b at %.4f ns, expected %b", NAME[c], cfg_so[c], $realtime, cfg_model[c][register_length[c]-1]));
      end
    end
  end

  // Mode changes
  // test_mode is static, so it changes only while both PLL clocks and scan_clk
  // are low and the output mux switches between two low inputs.
  task automatic set_test_mode(logic value);
    scan_clk_run = 1'b0;
    wait (scan_clk === 1'b0);
    do begin
      @(negedge pll_clk[0]);
      #0.1;
    end while (pll_clk[0] !== 1'b0 || pll_clk[1] !== 1'b0);
    test_mode = value;
  endtask

  task automatic wait_shifts(int number);
    int target;

    target = shift_count + number;
    while (shift_count < target) begin
      @(posedge scan_clk);
    end
  endtask

  // Register length, from a single one shifted through zeros
  task automatic measure_register_length();
    bit seen [CONTROLLERS];

    cfg_si <= '0;
    wait_shifts(2 * MAX_REGISTER_LENGTH);
    cfg_si <= '1;
    wait_shifts(1);
    cfg_si <= '0;
    seen = '{1'b0, 1'b0};
    for (int k = 1; k <= 2 * MAX_REGISTER_LENGTH; k++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CONTROLLERS; c++) begin
        if (!seen[c] && cfg_so[c] === 1'b1) begin
          seen[c] = 1'b1;
          register_length[c] = k;
        end else if (!seen[c] && cfg_so[c] !== 1'b0) begin
          fail($sformatf("%s: cfg_so is %b while zeros shift out", NAME[c], cfg_so[c]));
        end
      end
      wait_shifts(1);
    end
    for (int c = 0; c < CONTROLLERS; c++) begin
      if (!seen[c] || register_length[c] > MAX_REGISTER_LENGTH) begin
        fail($sformatf("%s: the control register did not pass a one to cfg_so", NAME[c]));
        register_length[c] = 0;
      end else begin
        $display("%s: control register of %0d bits between cfg_si and cfg_so", NAME[c], register_length[c]);
      end
    end
  endtask

  // One capture
  // The control registers are filled with the requested bit, so bit 0 holds
  // it whatever the register length. scan_en falls delay ns after the last
  // shift edge and rises two scan_clk periods later, the shortest low time
  // allowed. cfg_si is inverted meanwhile, so a register that shifts during
  // the capture shows at cfg_so.
  int capture_number = 0;

  task automatic capture(bit [CONTROLLERS-1:0] two_pulses, real delay, bit hold_scan_clk);
    real fall_time;
    int  expected;
    real wait_cycles;

    cfg_si <= two_pulses;
    wait_shifts(SHIFT_LENGTH / 2);
    scan_low_stretch = $urandom_range(1249) * 0.001;
    wait_shifts(SHIFT_LENGTH / 2);

    // scan_en falls
    if (hold_scan_clk) begin
      scan_clk_run = 1'b0;
    end
    #(delay);
    scan_en <= 1'b0;
    cfg_si <= ~two_pulses;
    fall_time = $realtime;
    if (scan_clk === 1'b1) begin
      sample_time = scan_rise_time + SCAN_PERIOD / 2.0;
    end else begin
      sample_time = fall_time;
    end
    for (int c = 0; c < CONTROLLERS; c++) begin
      sample_phase[c].push_back(pll_phase(c, sample_time));
      capture_pulses[c] = 0;
      first_pulse_time[c] = -1.0;
      capture_shortest[c] = 1.0e9;
    end
    capture_open = 1'b1;

    // scan_en rises, then the next shift edge closes the record
    #(2.0 * SCAN_PERIOD);
    scan_en <= 1'b1;
    #0.01;
    scan_clk_run = 1'b1;
    wait_shifts(1);
    #0.1;
    capture_open = 1'b0;
    capture_number++;

    for (int c = 0; c < CONTROLLERS; c++) begin
      expected = (two_pulses[c] ? 2 : 1) + count_offset;
      if (first_pulse_time[c] >= 0.0) begin
        wait_cycles = (first_pulse_time[c] - sample_time) / pll_period[c];
      end else begin
        wait_cycles = 0.0;
      end
      $display("capture %0d %s: %0d requested, %0d counted, scan_en fell %.1f ns after scan_clk rose, scan_clk %s, first pulse %.2f PLL cycles after scan_en was sampled, shortest phase %.4f ns",
               capture_number, NAME[c], two_pulses[c] ? 2 : 1, capture_pulses[c], delay,
               hold_scan_clk ? "held low" : "pulsing", wait_cycles, capture_shortest[c]);
      if (capture_pulses[c] != expected) begin
        fail($sformatf("%s: capture %0d gave %0d pulses, expected %0d", NAME[c], capture_number, capture_pulses[c], expected));
      end
      if (capture_pulses[c] > 0 && wait_cycles < SETTLE_CYCLES - EPSILON) begin
        fail($sformatf("%s: capture %0d pulsed %.2f PLL cycles after scan_en was sampled, before the wait of %.0f", NAME[c], capture_number, wait_cycles, SETTLE_CYCLES));
      end
      capture_total[c] += capture_pulses[c];
    end
  endtask

  // Functional window
  task automatic run_functional(real length, bit pulse_scan_clk);
    int start [CONTROLLERS];

    for (int c = 0; c < CONTROLLERS; c++) begin
      start[c] = functional_pulses[c];
    end
    scan_clk_run = pulse_scan_clk;
    for (int step = 0; step < int'(length / 7.3); step++) begin
      #7.3;
      if (pulse_scan_clk) begin
        scan_en <= step[0];
        cfg_si <= {CONTROLLERS{step[1]}};
      end
    end
    for (int c = 0; c < CONTROLLERS; c++) begin
      $display("%s: %0d PLL pulses at clk_out in %.0f ns of functional mode, scan_clk %s",
               NAME[c], functional_pulses[c] - start[c], length, pulse_scan_clk ? "pulsing" : "held low");
    end
  endtask

  // Sequence
  real delays [9] = '{0.0, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0};

  initial begin
    real whole_ps;

    if ($value$plusargs("count_offset=%d", count_offset)) begin
      $display("expected pulse counts offset by %0d", count_offset);
    end

    // Core PLL period
    // The mode change steps 0.1 ns into a low phase of both PLL clocks, and
    // whole picoseconds keep the core edges off the grid of scan_clk.
    if ($value$plusargs("core_period_ns=%f", pll_period[0])) begin
      whole_ps = real'($rtoi(pll_period[0] * 1000.0 + 0.5)) / 1000.0;
      if (pll_period[0] <= 0.2 || pll_period[0] > whole_ps + 1.0e-9 || pll_period[0] < whole_ps - 1.0e-9) begin
        $fatal(1, "+core_period_ns=%.6f must be a whole number of picoseconds over 0.2 ns", pll_period[0]);
      end
      pll_period[0] = whole_ps;
    end
    $display("%s: PLL period %.4f ns, %s: PLL period %.4f ns", NAME[0], pll_period[0], NAME[1], pll_period[1]);
    #2.0;
    checking = 1'b1;

    // Functional mode
    run_functional(200.0, 1'b0);

    // Into shift mode, with scan_en high ahead of test_mode
    scan_en = 1'b1;
    #20.0;
    set_test_mode(1'b1);
    #20.0;
    scan_clk_run = 1'b1;
    measure_register_length();

    // Captures of one and two pulses
    // Controller B asks for the other count whenever scan_clk is held.
    for (int d = 0; d < 9; d++) begin
      for (int count = 0; count < 2; count++) begin
        for (int hold = 0; hold < 2; hold++) begin
          capture({count[0] ^ hold[0], count[0]}, delays[d], hold[0]);
        end
      end
    end

    // Back to functional mode, then scan_clk and scan_en toggling there
    wait_shifts(4);
    set_test_mode(1'b0);
    run_functional(200.0, 1'b0);
    run_functional(300.0, 1'b1);
    scan_clk_run = 1'b0;
    #20.0;
    checking = 1'b0;

    // Phase sweep
    // A gap of more than a quarter period means that the stretch of scan_clk
    // no longer moves the sampling of scan_en against that PLL clock.
    for (int c = 0; c < CONTROLLERS; c++) begin
      $display("%s: widest gap between the phases at which scan_en was sampled %.4f ns",
               NAME[c], widest_phase_gap(c));
      if (widest_phase_gap(c) > pll_period[c] / 4.0) begin
        fail($sformatf("%s: the captures left %.4f ns of the PLL period unswept", NAME[c], widest_phase_gap(c)));
      end
    end

    for (int c = 0; c < CONTROLLERS; c++) begin
      $display("%s: %0d captures, %0d capture pulses, %0d shift pulses, shortest high phase %.4f ns, shortest low phase %.4f ns",
               NAME[c], capture_number, capture_total[c], shift_pulses[c], shortest_high[c], shortest_low[c]);
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "clock controller checks failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog at %.0f ns", $realtime);
    $fatal(1, "clock controller bench did not finish");
  end

endmodule
