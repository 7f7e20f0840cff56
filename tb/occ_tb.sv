// Clock controller testbench: mode changes, shift and capture clocks at clk_out,
// and the APB domain's clock at its select

module occ_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam int CONTROLLERS = 2;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CHANGE_HOLD = 10.0;
  localparam real SCAN_EN_LOW = 20.0;
  localparam real SHIFT_AFTER_CAPTURE = 25.0;
  localparam int MAX_REGISTER_LENGTH = 16;
  localparam int FIRST_CAPTURE_EDGE = 7;
  localparam int ENTRY_LAST_PULSE = 2;
  localparam int EXIT_FIRST_PULSE = 4;
  localparam real EPSILON = 0.001;
  localparam real POWER_UP_RESET = 20.0;
  localparam string NAME [CONTROLLERS] = '{"occ_core", "occ_mem"};
  localparam real APB_PERIOD = 10.0;
  localparam real APB_CHANGE_HOLD = 50.0;
  localparam real APB_RESET_LENGTH = 100.0;

  // Every event of the bench lies on a 1 ps grid, every PLL edge 0.25 or
  // 0.5 ps off it and every pclk edge 0.75 ps off it, so each edge at a clock
  // output has exactly one source. Settled values are read 0.1 ps after an
  // edge, before anything else can happen.
  localparam real SETTLE = 0.0001;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_PLL,
    SOURCE_SCAN,
    SOURCE_PCLK
  } source_e;

  typedef enum int {
    PATH_PLL,
    PATH_ENTRY,
    PATH_TEST,
    PATH_EXIT
  } path_e;

  // Tester states allowed at a change of test_mode
  typedef enum int {
    HELD_EN_HIGH,
    HELD_EN_LOW,
    RUNNING_EN_LOW
  } condition_e;

  localparam string CONDITION_NAME [3] = '{
    "scan_clk held low, scan_en high",
    "scan_clk held low, scan_en low",
    "scan_clk running, scan_en low"
  };

  logic [CONTROLLERS-1:0] pll_clk = '0;
  logic                   scan_clk = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   rst_n = 1'b0;
  logic [CONTROLLERS-1:0] cfg_si = '0;
  wire  [CONTROLLERS-1:0] cfg_so;
  wire  [CONTROLLERS-1:0] clk_out;
  wire  [CONTROLLERS-1:0] select_a1;
  wire  [CONTROLLERS-1:0] select_a2;
  wire  [CONTROLLERS-1:0] select_b1;
  wire  [CONTROLLERS-1:0] select_b2;

  // APB domain
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         apb_clk;
  wire         apb_a1;
  wire         apb_a2;
  wire         apb_b1;
  wire         apb_b2;

`ifdef OCC_NETLIST
`define OCC_WHOLE_BLOCK
`endif
`ifdef OCC_BLOCK
`define OCC_WHOLE_BLOCK
`endif

`ifdef OCC_WHOLE_BLOCK
  // The whole block, from its final netlist (OCC_NETLIST) or its RTL
  // (OCC_BLOCK), with the packet and HBM inputs held at 0. The control
  // registers sit on chains 0 and 15.
  wire [15:0] scan_in = {cfg_si[1], 14'b0, cfg_si[0]};
  wire [15:0] scan_out;
  wire        apb_reset_n;

  kimbolton_qm u_dut (
    .clk_core      (pll_clk[0]),
    .clk_mem       (pll_clk[1]),
    .pclk          (pclk),
    .presetn       (presetn),
    .rst_core_n    (rst_n),
    .rst_mem_n     (rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .enq_valid     (1'b0),
    .enq_desc      (64'b0),
    .enq_ready     (),
    .deq_valid     (1'b0),
    .deq_event     (48'b0),
    .verdict_valid (),
    .verdict_data  (),
    .evict_valid   (),
    .evict_cmd     (),
    .evict_ready   (1'b0),
    .cpl_valid     (1'b0),
    .cpl_data      (32'b0),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr)
  );
`endif

`ifdef OCC_NETLIST
  // In the netlist the first flops of chains 0 and 15 are the control
  // registers, and the generated include names them.
  assign clk_out[0] = u_dut.\u_occ_core/u_out_mux/u_cell .Y;
  assign clk_out[1] = u_dut.\u_occ_mem/u_out_mux/u_cell .Y;
  assign select_a1[0] = u_dut.\u_occ_core/u_out_mux/u_cell .A1;
  assign select_a1[1] = u_dut.\u_occ_mem/u_out_mux/u_cell .A1;
  assign select_a2[0] = u_dut.\u_occ_core/u_out_mux/u_cell .A2;
  assign select_a2[1] = u_dut.\u_occ_mem/u_out_mux/u_cell .A2;
  assign select_b1[0] = u_dut.\u_occ_core/u_out_mux/u_cell .B1;
  assign select_b1[1] = u_dut.\u_occ_mem/u_out_mux/u_cell .B1;
  assign select_b2[0] = u_dut.\u_occ_core/u_out_mux/u_cell .B2;
  assign select_b2[1] = u_dut.\u_occ_mem/u_out_mux/u_cell .B2;

  assign apb_clk = u_dut.\u_pclk_mux/u_cell .Y;
  assign apb_a1 = u_dut.\u_pclk_mux/u_cell .A1;
  assign apb_a2 = u_dut.\u_pclk_mux/u_cell .A2;
  assign apb_b1 = u_dut.\u_pclk_mux/u_cell .B1;
  assign apb_b2 = u_dut.\u_pclk_mux/u_cell .B2;
  assign apb_reset_n = u_dut.\u_rst_apb/u_bypass_cell .Y;

  `include "occ_netlist_probes.svh"
`elsif OCC_BLOCK
  assign cfg_so = {scan_out[15], scan_out[0]};

  assign clk_out[0] = u_dut.u_occ_core.u_out_mux.u_cell.Y;
  assign clk_out[1] = u_dut.u_occ_mem.u_out_mux.u_cell.Y;
  assign select_a1[0] = u_dut.u_occ_core.u_out_mux.u_cell.A1;
  assign select_a1[1] = u_dut.u_occ_mem.u_out_mux.u_cell.A1;
  assign select_a2[0] = u_dut.u_occ_core.u_out_mux.u_cell.A2;
  assign select_a2[1] = u_dut.u_occ_mem.u_out_mux.u_cell.A2;
  assign select_b1[0] = u_dut.u_occ_core.u_out_mux.u_cell.B1;
  assign select_b1[1] = u_dut.u_occ_mem.u_out_mux.u_cell.B1;
  assign select_b2[0] = u_dut.u_occ_core.u_out_mux.u_cell.B2;
  assign select_b2[1] = u_dut.u_occ_mem.u_out_mux.u_cell.B2;

  assign apb_clk = u_dut.u_pclk_mux.u_cell.Y;
  assign apb_a1 = u_dut.u_pclk_mux.u_cell.A1;
  assign apb_a2 = u_dut.u_pclk_mux.u_cell.A2;
  assign apb_b1 = u_dut.u_pclk_mux.u_cell.B1;
  assign apb_b2 = u_dut.u_pclk_mux.u_cell.B2;
  assign apb_reset_n = u_dut.u_rst_apb.u_bypass_cell.Y;
`else
  occ_core u_occ_core (
    .pll_clk   (pll_clk[0]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
`ifndef OCC_WITHOUT_RESET
    .rst_n     (rst_n),
`endif
    .cfg_si    (cfg_si[0]),
    .cfg_so    (cfg_so[0]),
    .clk_out   (clk_out[0])
  );

  occ_mem u_occ_mem (
    .pll_clk   (pll_clk[1]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
`ifndef OCC_WITHOUT_RESET
    .rst_n     (rst_n),
`endif
    .cfg_si    (cfg_si[1]),
    .cfg_so    (cfg_so[1]),
    .clk_out   (clk_out[1])
  );

  // Output cell pins
  assign select_a1[0] = u_occ_core.u_out_mux.u_cell.A1;
  assign select_a1[1] = u_occ_mem.u_out_mux.u_cell.A1;
  assign select_a2[0] = u_occ_core.u_out_mux.u_cell.A2;
  assign select_a2[1] = u_occ_mem.u_out_mux.u_cell.A2;
  assign select_b1[0] = u_occ_core.u_out_mux.u_cell.B1;
  assign select_b1[1] = u_occ_mem.u_out_mux.u_cell.B1;
  assign select_b2[0] = u_occ_core.u_out_mux.u_cell.B2;
  assign select_b2[1] = u_occ_mem.u_out_mux.u_cell.B2;

  // APB clock select alone. Releases up to 1.4 have the static mux there.
`ifdef OCC_STATIC_APB_MUX
  clk_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (apb_clk)
  );
`else
  apb_clk_select u_pclk_mux (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (presetn),
    .clk_out   (apb_clk)
  );
`endif

  assign apb_a1 = u_pclk_mux.u_cell.A1;
  assign apb_a2 = u_pclk_mux.u_cell.A2;
  assign apb_b1 = u_pclk_mux.u_cell.B1;
  assign apb_b2 = u_pclk_mux.u_cell.B2;
`endif

  // Options
  // The second rule keeps scan_clk or scan_en low from 10 ns before a change.
  // entry_scan_en_low_ns sets how long scan_en is low before an entry with
  // scan_clk running, so that a shorter time can show what the rule avoids.
  // apb_held_low is the rule of releases 1.3 and 1.4, whose APB clock mux
  // is static: the tester holds pclk and scan_clk low at each change, and
  // the counts of the APB select are bounds. static_mode implies it.
  // short_shift_wait is the tester of the earlier benches, which shifts
  // again once scan_en has been low for 20 ns after a capture and so breaks
  // the fourth rule. It draws no wait, so a seed runs as it did there.
  // power_up_test_mode powers the block up in test mode, and
  // pclk_held_at_power_up holds pclk low there until the first shifts are
  // done, against the first rule.
  int  count_offset = 0;
  bit  static_mode = 1'b0;
  bit  apb_held_low = 1'b0;
  bit  short_shift_wait = 1'b0;
  bit  power_up_test_mode = 1'b0;
  bit  pclk_held_at_power_up = 1'b0;
  int  sessions = 24;
  real entry_scan_en_low = CHANGE_HOLD;

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 100) begin
      $error("BENCH FAIL %s", message);
    end
  endfunction

  // Tallies for the summary, keyed by controller and event
  int seen [string];

  function automatic void note(string key);
    if (seen.exists(key)) begin
      seen[key]++;
    end else begin
      seen[key] = 1;
    end
  endfunction

  function automatic void tally(int c, string what);
    note({NAME[c], ": ", what});
  endfunction

  // PLL clocks
  // A held clock skips whole periods and stays low, or high when held after
  // a rising edge, so it restarts on its own grid of edges.
  real pll_period [CONTROLLERS] = '{1.111, 1.25};
  real pll_offset [CONTROLLERS] = '{0.0, 0.0};
  bit  pll_ready = 1'b0;
  bit  pll_hold [CONTROLLERS] = '{1'b0, 1'b0};
  bit  pll_hold_high [CONTROLLERS] = '{1'b0, 1'b0};
  bit  pll_stopped [CONTROLLERS] = '{1'b0, 1'b0};
  int  pll_rises [CONTROLLERS] = '{0, 0};
  real pll_rise_time [CONTROLLERS] = '{-1.0, -1.0};
  real pll_fall_time [CONTROLLERS] = '{-1.0, -1.0};

  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_pll
    initial begin
      wait (pll_ready);
      #(pll_offset[c]);
      forever begin
        if (pll_hold[c]) begin
          pll_stopped[c] = 1'b1;
          #(pll_period[c]);
        end else begin
          pll_stopped[c] = 1'b0;
          pll_rises[c]++;
          pll_rise_time[c] = $realtime;
          pll_clk[c] = 1'b1;
          #(pll_period[c] / 2.0);
          while (pll_hold_high[c]) begin
            pll_stopped[c] = 1'b1;
            #(pll_period[c]);
          end
          pll_stopped[c] = 1'b0;
          pll_fall_time[c] = $realtime;
          pll_clk[c] = 1'b0;
          #(pll_period[c] / 2.0);
        end
      end
    end
  end

  // Power-up check: while the resets are held outside test mode, clk_out
  // equals the PLL clock just after each of its edges
  int power_up_edges [CONTROLLERS] = '{0, 0};

  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_power_up
    always @(pll_clk[c]) begin
      if (!rst_n && pll_ready && test_mode === 1'b0) begin
        #(SETTLE);
        if (clk_out[c] !== pll_clk[c]) begin
          fail($sformatf("%s: clk_out is %b, the PLL clock %b at %.4f ns of power-up", NAME[c], clk_out[c], pll_clk[c], $realtime));
        end
        power_up_edges[c]++;
      end
    end
  end

  // Fraction of a PLL period since the last rising PLL edge
  function automatic real pll_phase(int c, real time_ns);
    real cycles;

    cycles = (time_ns - pll_offset[c]) / pll_period[c];
    return cycles - $floor(cycles);
  endfunction

  // Scan clock and the shift model
  // The generator decides whether a rising edge shifts before it raises
  // scan_clk, from the values that the flip-flops see at that edge. A held
  // scan_clk skips whole periods low. Before each capture one low phase is
  // stretched by 0 to 1.249 ns, because 10 ns is a whole number of 800 MHz
  // and 1 GHz periods. After a capture the tester places the first shift
  // edge at shift_not_before, by stretching the low phase that would end
  // within a period ahead of it and any that would end in a shift edge.
  bit  scan_clk_run = 1'b0;
  real scan_low_stretch = 0.0;
  real low_phase;
  real scan_rise_time = -1.0;
  real scan_fall_time = -1.0;
  bit  shift_edge = 1'b0;
  int  shift_count = 0;
  bit  test_path_open = 1'b0;
  logic [MAX_REGISTER_LENGTH-1:0] cfg_model [CONTROLLERS];
  int  register_length [CONTROLLERS] = '{0, 0};

  real shift_not_before = 0.0;
  real capture_scan_edge = -1.0;
  bit  shift_wait_open = 1'b0;
  real shift_wait_shortest = 1.0e9;
  int  shift_waits = 0;
  int  shift_waits_near = 0;
  int  shift_waits_short = 0;

  always begin
    low_phase = SCAN_PERIOD / 2.0 + scan_low_stretch;
    scan_low_stretch = 0.0;
    #(low_phase);
    if ($realtime < shift_not_before &&
        (shift_not_before - $realtime < SCAN_PERIOD || (scan_clk_run && test_mode === 1'b1 && scan_en === 1'b1))) begin
      #(shift_not_before - $realtime);
    end
    if (scan_clk_run) begin
      shift_edge = (test_mode === 1'b1) && (scan_en === 1'b1);
      if (shift_edge && !test_path_open) begin
        fail($sformatf("bench: shift edge at %.4f ns before the test path is open", $realtime));
      end
      if (shift_edge && shift_wait_open) begin
        shift_wait_open = 1'b0;
        note_shift_wait($realtime - capture_scan_edge);
      end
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

  real scan_en_low_since = 0.0;

  always @(negedge scan_en) begin
    scan_en_low_since = $realtime;
  end

  // Controller state as the bench expects it
  bit    checking = 1'b0;
  path_e path [CONTROLLERS] = '{PATH_PLL, PATH_PLL};
  bit    exit_open [CONTROLLERS] = '{1'b0, 1'b0};
  bit    exit_missed [CONTROLLERS] = '{1'b0, 1'b0};

  // Mode change records, counted in PLL rising edges from R1, the first
  // after the change
  real   change_time = -1.0;
  real   change_scan_en_low = 0.0;
  int    change_number = 0;
  int    change_base [CONTROLLERS] = '{0, 0};
  int    change_pulse [CONTROLLERS];
  string change_a2 [CONTROLLERS][$];
  string change_b2 [CONTROLLERS][$];
  int    changes [2][3];
  int    pll_stops = 0;
  real   change_phase [2][CONTROLLERS][$];

  function automatic int edge_index(int c);
    return pll_rises[c] - change_base[c];
  endfunction

  function automatic string edge_label(int c, real t);
    if (pll_fall_time[c] == t) begin
      return $sformatf("F%0d", edge_index(c));
    end
    if (pll_rise_time[c] == t) begin
      return $sformatf("R%0d", edge_index(c));
    end
    return "no PLL edge";
  endfunction

  // Capture records, opened when scan_en falls
  bit  capture_open = 1'b0;
  bit  capture_sampled = 1'b0;
  int  capture_number = 0;
  bit [CONTROLLERS-1:0] capture_two = '0;
  int  capture_base [CONTROLLERS];
  int  capture_edges [CONTROLLERS][$];
  real capture_shortest [CONTROLLERS];
  real sample_phase [CONTROLLERS][$];
  int  captures_of [CONTROLLERS][2];

  function automatic void note_shift_wait(real wait_ns);
    shift_waits++;
    if (wait_ns < shift_wait_shortest) begin
      shift_wait_shortest = wait_ns;
    end
    if (wait_ns > SHIFT_AFTER_CAPTURE - EPSILON && wait_ns < SHIFT_AFTER_CAPTURE + 0.5) begin
      shift_waits_near++;
    end
    if (wait_ns < SHIFT_AFTER_CAPTURE - EPSILON) begin
      shift_waits_short++;
    end
    if (!short_shift_wait && wait_ns < SHIFT_AFTER_CAPTURE - EPSILON) begin
      fail($sformatf("bench: first shift edge after capture %0d at %.4f ns, %.4f ns after the scan_clk edge behind which scan_en fell",
                     capture_number, $realtime, wait_ns));
    end
  endfunction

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

  // Widest part of a period that a set of phases left out. Equal phases
  // count once, so a set that keeps one phase leaves a whole period.
  function automatic real widest_phase_gap(ref real phases [$], input real period);
    real widest;
    real nearest;
    real ahead;

    widest = 0.0;
    for (int i = 0; i < phases.size(); i++) begin
      nearest = 1.0;
      for (int j = 0; j < phases.size(); j++) begin
        ahead = phases[j] - phases[i];
        if (ahead < 0.0) begin
          ahead += 1.0;
        end
        if (ahead * period > EPSILON && ahead < nearest) begin
          nearest = ahead;
        end
      end
      if (nearest > widest) begin
        widest = nearest;
      end
    end
    return widest * period;
  endfunction

  function automatic void note_phase(int c, real phase);
    if (capture_open && phase < capture_shortest[c]) begin
      capture_shortest[c] = phase;
    end
  endfunction

  // PLL pulse at clk_out, judged by where the controller should be
  function automatic void pll_pulse(int c, real now);
    int index;

    index = edge_index(c);
    case (path[c])
      PATH_PLL: begin
        functional_pulses[c]++;
      end
      PATH_ENTRY: begin
        functional_pulses[c]++;
        change_pulse[c] = index;
        if (index > ENTRY_LAST_PULSE) begin
          fail($sformatf("%s: PLL pulse at R%0d (%.4f ns) after entry, the last must rise at R%0d",
                         NAME[c], index, now, ENTRY_LAST_PULSE));
        end
      end
      PATH_EXIT: begin
        functional_pulses[c]++;
        if (!exit_open[c]) begin
          exit_open[c] = 1'b1;
          change_pulse[c] = index;
          if ((static_mode && index > EXIT_FIRST_PULSE) || (!static_mode && index != EXIT_FIRST_PULSE)) begin
            fail($sformatf("%s: first PLL pulse after exit at R%0d (%.4f ns), expected R%0d",
                           NAME[c], index, now, EXIT_FIRST_PULSE));
          end
        end
      end
      PATH_TEST: begin
        if (scan_en !== 1'b0) begin
          fail($sformatf("%s: PLL pulse at %.4f ns in shift mode", NAME[c], now));
        end else if (!capture_open) begin
          fail($sformatf("%s: PLL pulse at %.4f ns outside a capture", NAME[c], now));
        end else if (!capture_sampled) begin
          fail($sformatf("%s: PLL pulse at %.4f ns before scan_en was sampled", NAME[c], now));
        end else begin
          capture_edges[c].push_back(pll_rises[c] - capture_base[c]);
        end
      end
    endcase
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

    if (path[c] == PATH_TEST && scan_edge && shift_edge) begin
      source = SOURCE_SCAN;
      shift_pulses[c]++;
    end else if (pll_edge) begin
      source = SOURCE_PLL;
      pll_pulse(c, now);
    end else if (scan_edge) begin
      source = SOURCE_SCAN;
      if (path[c] == PATH_TEST) begin
        fail($sformatf("%s: scan_clk pulse at %.4f ns with scan_en low", NAME[c], now));
      end else begin
        fail($sformatf("%s: scan_clk pulse at %.4f ns outside test mode", NAME[c], now));
      end
    end else begin
      fail($sformatf("%s: clk_out rose at %.4f ns at no edge of its clocks", NAME[c], now));
    end

    // Low phase, against the clock whose edge ends it
    if (out_fall_time[c] >= 0.0 && source != SOURCE_NONE) begin
      low = now - out_fall_time[c];
      bound = half_period(c, source);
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

  // Length of the last high phase of a source, longer than half a period
  // only for a PLL clock held high
  function automatic real own_high(int c, source_e source);
    if (source == SOURCE_SCAN) begin
      return scan_fall_time - scan_rise_time;
    end
    return pll_fall_time[c] - pll_rise_time[c];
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
      end else if (high > own_high(c, pulse_source[c]) + EPSILON) begin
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

  // clk_out against the PLL clock, read settled after each PLL edge
  function automatic void check_follow(int c);
    int   index;
    logic expected;
    bit   follow;

    index = edge_index(c);
    follow = 1'b0;
    expected = 1'b0;
    case (path[c])
      PATH_PLL: begin
        follow = 1'b1;
      end
      PATH_ENTRY: begin
        follow = !static_mode && index <= ENTRY_LAST_PULSE;
        if (static_mode && index <= ENTRY_LAST_PULSE && clk_out[c] === pll_clk[c]) begin
          follow = 1'b1;
        end
      end
      PATH_EXIT: begin
        follow = exit_open[c];
        if (!exit_open[c] && !exit_missed[c] && index >= EXIT_FIRST_PULSE && pll_clk[c] === 1'b1) begin
          exit_missed[c] = 1'b1;
          fail($sformatf("%s: no PLL pulse at clk_out by R%0d (%.4f ns) after exit", NAME[c], index, $realtime));
        end
      end
      PATH_TEST: begin
        return;
      end
    endcase
    if (follow) begin
      expected = pll_clk[c];
    end
    if (clk_out[c] !== expected) begin
      fail($sformatf("%s: clk_out is %b, PLL clock %b at %.4f ns (%s, R%0d of the change)",
                     NAME[c], clk_out[c], pll_clk[c], $realtime, path[c].name(), index));
    end
  endfunction

  // Select pins, read settled after each change
  logic last_a2 [CONTROLLERS];
  logic last_b2 [CONTROLLERS];
  real  a1_rise_time [CONTROLLERS] = '{-1.0, -1.0};
  real  b1_rise_time [CONTROLLERS] = '{-1.0, -1.0};

  function automatic void select_settled(int c, bit side_b, real t);
    logic  value;
    logic  clock;
    real   clock_rise;
    string pin;
    string clock_pin;
    string what;

    value = side_b ? select_b2[c] : select_a2[c];
    clock = side_b ? select_b1[c] : select_a1[c];
    clock_rise = side_b ? b1_rise_time[c] : a1_rise_time[c];
    pin = side_b ? "B2" : "A2";
    clock_pin = side_b ? "B1" : "A1";

    if ($isunknown(value)) begin
      fail($sformatf("%s: %s is %b at %.4f ns", NAME[c], pin, value, t));
      return;
    end
    if (side_b ? (value === last_b2[c]) : (value === last_a2[c])) begin
      return;
    end
    if (side_b) begin
      last_b2[c] = value;
    end else begin
      last_a2[c] = value;
    end

    if (clock !== 1'b0 || clock_rise == t) begin
      fail($sformatf("%s: %s %s at %.4f ns while %s was not low (%s)",
                     NAME[c], pin, value ? "rose" : "fell", t, clock_pin, edge_label(c, t)));
    end
    if (select_a2[c] === 1'b1 && select_b2[c] === 1'b1) begin
      fail($sformatf("%s: A2 and B2 both high at %.4f ns", NAME[c], t));
    end

    what = $sformatf("%s %s at %s", pin, value ? "rose" : "fell", edge_label(c, t));
    if (path[c] == PATH_ENTRY || path[c] == PATH_EXIT) begin
      if (side_b) begin
        change_b2[c].push_back(what);
      end else begin
        change_a2[c].push_back(what);
      end
    end else begin
      fail($sformatf("%s: %s at %.4f ns, outside a mode change", NAME[c], what, t));
    end
  endfunction

  // Monitors
  real a2_event [CONTROLLERS] = '{-1.0, -1.0};
  real b2_event [CONTROLLERS] = '{-1.0, -1.0};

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

    always @(pll_clk[c]) begin
      if (checking) begin
        #(SETTLE);
        check_follow(c);
      end
    end

    always @(posedge select_a1[c]) begin
      a1_rise_time[c] = $realtime;
    end

    always @(posedge select_b1[c]) begin
      b1_rise_time[c] = $realtime;
    end

    // One settled reading per time step, so that a zero-delay glitch
    // between the select cells does not count as a change
    always @(select_a2[c]) begin
      if (checking && a2_event[c] != $realtime) begin
        a2_event[c] = $realtime;
        #(SETTLE);
        select_settled(c, 1'b0, a2_event[c]);
      end
    end

    always @(select_b2[c]) begin
      if (checking && b2_event[c] != $realtime) begin
        b2_event[c] = $realtime;
        #(SETTLE);
        select_settled(c, 1'b1, b2_event[c]);
      end
    end

    // Shift mode: every shift edge reaches clk_out
    always @(posedge scan_clk) begin
      if (checking && shift_edge) begin
        #(SETTLE);
        if (clk_out[c] !== 1'b1 || out_rise_time[c] != scan_rise_time) begin
          fail($sformatf("%s: no clk_out pulse for the shift edge at %.4f ns", NAME[c], scan_rise_time));
        end
      end
    end

    // Control register: shifts only on shift edges, holds otherwise
    always @(negedge scan_clk) begin
      if (register_length[c] > 0 && cfg_so[c] !== cfg_model[c][register_length[c]-1]) begin
        fail($sformatf("%s: control register output is %b at %.4f ns, expected %b",
                       NAME[c], cfg_so[c], $realtime, cfg_model[c][register_length[c]-1]));
      end
    end
  end

  // Timing helpers
  function automatic real draw_ns(int low_ps, int high_ps);
    return real'($urandom_range(high_ps, low_ps)) * 0.001;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Back onto the 1 ps grid after waiting on a PLL edge
  task automatic align_to_grid();
    real whole_ps;

    whole_ps = $ceil($realtime * 1000.0 - 1.0e-6);
    wait_until(whole_ps / 1000.0);
  endtask

  task automatic wait_shifts(int number);
    int target;

    target = shift_count + number;
    while (shift_count < target) begin
      @(posedge scan_clk);
    end
  endtask

  task automatic hold_scan_clk();
    scan_clk_run = 1'b0;
    wait (scan_clk === 1'b0);
  endtask

  // pclk
  // Held like a PLL clock. Its low phase is stretched by up to one period
  // at the start of each functional window and of each test session, so
  // that every change meets pclk at a new phase to scan_clk and the PLLs.
  real pclk_offset = 0.0;
  real pclk_stretch = 0.0;
  bit  pclk_hold = 1'b0;
  bit  pclk_hold_high = 1'b0;
  bit  pclk_stopped = 1'b0;
  int  pclk_rises = 0;
  real pclk_rise_time = -1.0;
  real pclk_fall_time = -1.0;

  initial begin
    wait (pll_ready);
    #(pclk_offset);
    forever begin
      if (pclk_hold) begin
        pclk_stopped = 1'b1;
        #(APB_PERIOD);
      end else begin
        pclk_stopped = 1'b0;
        pclk_rises++;
        pclk_rise_time = $realtime;
        pclk = 1'b1;
        #(APB_PERIOD / 2.0);
        while (pclk_hold_high) begin
          pclk_stopped = 1'b1;
          #(APB_PERIOD);
        end
        pclk_stopped = 1'b0;
        pclk_fall_time = $realtime;
        pclk = 1'b0;
        #(APB_PERIOD / 2.0 + pclk_stretch);
        pclk_stretch = 0.0;
      end
    end
  end

  function automatic real pclk_phase(real time_ns);
    real cycles;

    cycles = (time_ns - pclk_rise_time) / APB_PERIOD;
    return cycles - $floor(cycles);
  endfunction

  // APB domain clock as the bench expects it
  // Each side of the select closes at F2 and the other opens at F3, counted
  // in pclk edges from R1, the first rising edge after the change.
  localparam int APB_CLOSE_EDGE = 2;
  localparam int APB_OPEN_EDGE = 3;

  path_e apb_path = PATH_PLL;
  int    apb_base = 0;
  int    apb_fall_index = -1;
  int    apb_pulse = 0;
  bit    apb_exit_open = 1'b0;
  int    apb_scan_passed = 0;
  int    apb_scan_kept_out = 0;
  string apb_case = "power-up";
  bit    apb_r46 = 1'b0;
  string apb_a2_changes [$];
  string apb_b2_changes [$];
  real   apb_change_phase [2][$];

  real     apb_rise_time = -1.0;
  real     apb_fall_time = -1.0;
  source_e apb_source = SOURCE_NONE;
  real     apb_shortest_high = 1.0e9;
  real     apb_shortest_low = 1.0e9;
  int      apb_pclk_pulses = 0;
  int      apb_scan_pulses = 0;
  bit      apb_power_up = 1'b1;
  int      apb_power_up_edges = 0;
  real     presetn_fall_time = 0.0;
  real     presetn_rise_time = -1.0e9;
  int      apb_accesses = 0;

  function automatic int apb_index();
    return pclk_rises - apb_base;
  endfunction

  function automatic string pclk_label(real t);
    if (pclk_fall_time == t) begin
      return $sformatf("F%0d", apb_index());
    end
    if (pclk_rise_time == t) begin
      return $sformatf("R%0d", apb_index());
    end
    return "no pclk edge";
  endfunction

  function automatic bit apb_pclk_open();
    case (apb_path)
      PATH_PLL:   return 1'b1;
      PATH_ENTRY: return apb_fall_index < APB_CLOSE_EDGE;
      PATH_EXIT:  return apb_fall_index >= APB_OPEN_EDGE;
      default:    return 1'b0;
    endcase
  endfunction

  function automatic bit apb_scan_open();
    case (apb_path)
      PATH_TEST:  return 1'b1;
      PATH_ENTRY: return apb_fall_index >= APB_OPEN_EDGE;
      PATH_EXIT:  return apb_fall_index < APB_CLOSE_EDGE;
      default:    return 1'b0;
    endcase
  endfunction

  // Level of the APB domain clock, read settled after each edge of pclk and
  // scan_clk. Under apb_held_low the order inside a change is free.
  function automatic void apb_check_level();
    logic expected;

    if (apb_held_low && (apb_path == PATH_ENTRY || apb_path == PATH_EXIT)) begin
      return;
    end
    expected = (pclk & apb_pclk_open()) | (scan_clk & apb_scan_open());
    if (apb_clk !== expected) begin
      fail($sformatf("apb_clk: %b at %.4f ns, expected %b with pclk %b and scan_clk %b (%s, %s of the change)",
                     apb_clk, $realtime, expected, pclk, scan_clk, apb_case, pclk_label(pclk ? pclk_rise_time : pclk_fall_time)));
    end
  endfunction

  function automatic void apb_clock_rose();
    real     now;
    source_e source;
    real     low;

    now = $realtime;
    source = SOURCE_NONE;
    if (pclk === 1'b1 && pclk_rise_time == now) begin
      source = SOURCE_PCLK;
      case (apb_path)
        PATH_PLL: begin
          apb_pclk_pulses++;
        end
        PATH_ENTRY: begin
          apb_pulse = apb_index();
        end
        PATH_EXIT: begin
          if (!apb_exit_open) begin
            apb_exit_open = 1'b1;
            apb_pulse = apb_index();
          end
        end
        PATH_TEST: begin
          fail($sformatf("apb_clk: pclk pulse at %.4f ns in test mode", now));
        end
      endcase
    end else if (scan_clk === 1'b1 && scan_rise_time == now) begin
      source = SOURCE_SCAN;
      case (apb_path)
        PATH_PLL: begin
          fail($sformatf("apb_clk: scan_clk pulse at %.4f ns in functional mode", now));
        end
        PATH_TEST: begin
          apb_scan_pulses++;
        end
        default: begin
          apb_scan_passed++;
        end
      endcase
    end else begin
      fail($sformatf("apb_clk: rose at %.4f ns at no edge of its clocks (%s)", now, apb_case));
    end

    if (apb_fall_time >= 0.0 && source != SOURCE_NONE) begin
      low = now - apb_fall_time;
      if (low < APB_PERIOD / 2.0 - EPSILON) begin
        fail($sformatf("apb_clk: low phase of %.4f ns before %.4f ns, under %.4f ns (%s)", low, now, APB_PERIOD / 2.0, apb_case));
      end
      if (low < apb_shortest_low) begin
        apb_shortest_low = low;
      end
    end
    apb_rise_time = now;
    apb_source = source;
  endfunction

  function automatic void apb_clock_fell();
    real now;
    real high;
    real own;
    bit  own_edge;

    now = $realtime;
    high = now - apb_rise_time;
    if (apb_source == SOURCE_PCLK) begin
      own_edge = (pclk === 1'b0) && (pclk_fall_time == now);
      own = pclk_fall_time - pclk_rise_time;
    end else begin
      own_edge = (scan_clk === 1'b0) && (scan_fall_time == now);
      own = scan_fall_time - scan_rise_time;
    end
    // A pulse that began at no clock edge is still held to half a period
    if (apb_rise_time >= 0.0) begin
      if (high < APB_PERIOD / 2.0 - EPSILON) begin
        fail($sformatf("apb_clk: high phase of %.4f ns at %.4f ns, under %.4f ns (%s)", high, now, APB_PERIOD / 2.0, apb_case));
      end
      if (high < apb_shortest_high) begin
        apb_shortest_high = high;
      end
    end
    if (apb_rise_time >= 0.0 && apb_source != SOURCE_NONE) begin
      if (!own_edge) begin
        fail($sformatf("apb_clk: pulse from %.4f ns ended at %.4f ns, not at a fall of its clock (%s)", apb_rise_time, now, apb_case));
      end
      if (high > own + EPSILON) begin
        fail($sformatf("apb_clk: high phase of %.4f ns at %.4f ns spans more than one pulse of its clock (%s)", high, now, apb_case));
      end
    end
    apb_fall_time = now;
  endfunction

  // Select pins of the APB clock cell, one settled reading per time step
  logic apb_last_a2;
  logic apb_last_b2;
  real  apb_a1_rise_time = -1.0;
  real  apb_b1_rise_time = -1.0;
  real  apb_a2_event = -1.0;
  real  apb_b2_event = -1.0;

  function automatic void apb_select_settled(bit side_b, real t);
    logic  value;
    logic  clock;
    real   clock_rise;
    string pin;
    string what;

    value = side_b ? apb_b2 : apb_a2;
    clock = side_b ? apb_b1 : apb_a1;
    clock_rise = side_b ? apb_b1_rise_time : apb_a1_rise_time;
    pin = side_b ? "B2" : "A2";

    if ($isunknown(value)) begin
      fail($sformatf("apb_clk: %s is %b at %.4f ns (%s)", pin, value, t, apb_case));
      return;
    end
    if (side_b ? (value === apb_last_b2) : (value === apb_last_a2)) begin
      return;
    end
    if (side_b) begin
      apb_last_b2 = value;
    end else begin
      apb_last_a2 = value;
    end

    if (clock !== 1'b0 || clock_rise == t) begin
      fail($sformatf("apb_clk: %s %s at %.4f ns while %s was not low (%s, %s)",
                     pin, value ? "rose" : "fell", t, side_b ? "B1" : "A1", pclk_label(t), apb_case));
    end
    if (apb_a2 === 1'b1 && apb_b2 === 1'b1) begin
      fail($sformatf("apb_clk: A2 and B2 both high at %.4f ns (%s)", t, apb_case));
    end

    what = $sformatf("%s %s at %s", pin, value ? "rose" : "fell", pclk_label(t));
    if (apb_path == PATH_ENTRY || apb_path == PATH_EXIT) begin
      if (side_b) begin
        apb_b2_changes.push_back(what);
      end else begin
        apb_a2_changes.push_back(what);
      end
    end else begin
      fail($sformatf("apb_clk: %s at %.4f ns, outside a mode change (%s)", what, t, apb_case));
    end
  endfunction

  // Monitors of the APB domain clock
  always @(apb_clk) begin
    if (checking) begin
      if ($isunknown(apb_clk)) begin
        fail($sformatf("apb_clk: %b at %.4f ns (%s)", apb_clk, $realtime, apb_case));
      end else if (apb_clk) begin
        apb_clock_rose();
      end else begin
        apb_clock_fell();
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_path == PATH_ENTRY || apb_path == PATH_EXIT) begin
      apb_fall_index = apb_index();
    end
  end

  always @(posedge scan_clk) begin
    if (apb_path == PATH_ENTRY && !apb_scan_open()) begin
      apb_scan_kept_out++;
    end
  end

  always @(pclk or scan_clk) begin
    if (checking) begin
      #(SETTLE);
      apb_check_level();
    end
  end

  int apb_shift_edges = 0;

  always @(posedge apb_a1) begin
    apb_a1_rise_time = $realtime;
  end

  always @(posedge apb_b1) begin
    apb_b1_rise_time = $realtime;
  end

  always @(apb_a2) begin
    if (checking && apb_a2_event != $realtime) begin
      apb_a2_event = $realtime;
      #(SETTLE);
      apb_select_settled(1'b0, apb_a2_event);
    end
  end

  always @(apb_b2) begin
    if (checking && apb_b2_event != $realtime) begin
      apb_b2_event = $realtime;
      #(SETTLE);
      apb_select_settled(1'b1, apb_b2_event);
    end
  end

  // While presetn is asserted outside test mode the select passes pclk
  // whole, from power-up on, whatever its enables hold
  always @(pclk) begin
    if (pll_ready && presetn === 1'b0 && test_mode === 1'b0 && apb_path == PATH_PLL) begin
      #(SETTLE);
      if (apb_clk !== pclk || apb_a2 !== 1'b1 || apb_b2 !== 1'b0) begin
        fail($sformatf("apb_clk: %b with pclk %b, A2 %b and B2 %b at %.4f ns while presetn is asserted (%s)",
                       apb_clk, pclk, apb_a2, apb_b2, $realtime, apb_case));
      end
      if (apb_power_up) begin
        apb_power_up_edges++;
      end
    end
  end

`ifdef OCC_WHOLE_BLOCK
  // presetn resets the APB domain at once, through the synchronizer in
  // functional mode and past it in test mode
  always @(negedge presetn) begin
    if (checking) begin
      #(SETTLE);
      if (apb_reset_n !== 1'b0) begin
        fail($sformatf("apb_clk: the APB domain's reset is %b %.4f ns after presetn fell at %.4f ns (%s)",
                       apb_reset_n, SETTLE, presetn_fall_time, apb_case));
      end
    end
  end
`endif

  // Changes of the APB select
  function automatic void apb_begin_change(logic value, condition_e condition);
    int direction;

    direction = value ? 0 : 1;
    if (pclk_rise_time == $realtime || pclk_fall_time == $realtime) begin
      fail("bench: test_mode changes on an edge of pclk");
    end
    apb_base = pclk_rises;
    apb_fall_index = -1;
    apb_pulse = value ? 0 : -1;
    apb_exit_open = 1'b0;
    apb_scan_passed = 0;
    apb_scan_kept_out = 0;
    apb_a2_changes.delete();
    apb_b2_changes.delete();
    apb_r46 = value && pclk === 1'b0 && scan_clk === 1'b1;
    apb_case = $sformatf("%s at %.4f ns with pclk %s and scan_clk %s%s", value ? "entry" : "exit", $realtime,
                         pclk ? "high" : "low", scan_clk ? "high" : "low", apb_r46 ? ", R46" : "");
    apb_change_phase[direction].push_back(pclk_phase($realtime));
    apb_path = value ? PATH_ENTRY : PATH_EXIT;
  endfunction

  function automatic void apb_end_change(logic value, condition_e condition);
    string direction;
    string a2_expected;
    string b2_expected;
    string a2_seen;
    string b2_seen;
    string pulse_seen;
    int    pulse_expected;

    direction = value ? "entry" : "exit";
    a2_expected = value ? "A2 fell at F2" : "A2 rose at F3";
    b2_expected = value ? "B2 rose at F3" : "B2 fell at F2";
    a2_seen = joined(apb_a2_changes);
    b2_seen = joined(apb_b2_changes);
    if (value) begin
      pulse_seen = (apb_pulse > 0) ? $sformatf("last pclk pulse at R%0d", apb_pulse) : "no pclk pulse after the change";
      pulse_expected = ENTRY_LAST_PULSE + count_offset;
    end else begin
      pulse_seen = (apb_pulse > 0) ? $sformatf("first pclk pulse at R%0d", apb_pulse) : "no pclk pulse";
      pulse_expected = EXIT_FIRST_PULSE + count_offset;
    end

    $display("change %0d apb_clk: %s, phase %.3f of the pclk period%s: %s; %s; %s; scan_clk pulses in the change: %0d passed, %0d kept out",
             change_number, apb_case, apb_change_phase[value ? 0 : 1][$],
             (presetn_fall_time > change_time && presetn_fall_time < $realtime) ? ", presetn asserted inside" : "",
             a2_seen, b2_seen, pulse_seen, apb_scan_passed, apb_scan_kept_out);
    if (apb_scan_passed > 0) begin
      note({"apb_clk: ", direction, ": scan_clk pulse passed before F2"});
    end
    if (apb_scan_kept_out > 0) begin
      note({"apb_clk: ", direction, ": scan_clk pulse kept out before F3"});
    end
    note({"apb_clk: ", direction, ": ", a2_seen});
    note({"apb_clk: ", direction, ": ", b2_seen});
    note({"apb_clk: ", direction, ": ", pulse_seen});
    if (apb_r46) begin
      note("apb_clk: entry with pclk low and scan_clk high (R46)");
    end

    if (apb_held_low) begin
      if (apb_a2_changes.size() != 1 || apb_b2_changes.size() != 1) begin
        fail($sformatf("apb_clk: %s: %s and %s, expected one change of each select", apb_case, a2_seen, b2_seen));
      end
      if (value && apb_pulse > ENTRY_LAST_PULSE) begin
        fail($sformatf("apb_clk: %s: %s, expected none after R%0d", apb_case, pulse_seen, ENTRY_LAST_PULSE));
      end
      if (!value && (apb_pulse < 1 || apb_pulse > EXIT_FIRST_PULSE)) begin
        fail($sformatf("apb_clk: %s: %s, expected one by R%0d", apb_case, pulse_seen, EXIT_FIRST_PULSE));
      end
    end else begin
      if (a2_seen != a2_expected || b2_seen != b2_expected) begin
        fail($sformatf("apb_clk: %s: %s and %s, expected %s and %s", apb_case, a2_seen, b2_seen, a2_expected, b2_expected));
      end
      if (apb_pulse != pulse_expected) begin
        fail($sformatf("apb_clk: %s: %s, expected R%0d", apb_case, pulse_seen, pulse_expected));
      end
    end
    apb_path = value ? PATH_TEST : PATH_PLL;
    apb_case = value ? "test mode" : "functional mode";
  endfunction

  // APB transfers, each starting just after a rising pclk edge
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    @(posedge pclk);
    #1.0;
    paddr = address;
    pwrite = write;
    pwdata = write_data;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (pready !== 1'b0 || waits > 2) begin
        fail($sformatf("apb_clk: pready is %b in the access to %h at %.4f ns", pready, address, $realtime));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // After a test session the block is reset. The first APB access, in the
  // first pclk cycle after presetn rises, reads FILL_THRESHOLD at its reset
  // value, and a write and read of it follow. scan_en is low throughout,
  // because in a netlist it switches every scan flop to its scan input.
  task automatic reset_after_exit();
    logic [31:0] data;
    logic [31:0] written;
    logic        error;

    scan_en <= 1'b0;
    #(draw_ns(0, 10000));
    apb_case = "reset after an exit";
    rst_n = 1'b0;
    presetn_fall_time = $realtime;
    presetn = 1'b0;
    #(APB_RESET_LENGTH + draw_ns(0, 9999));
    rst_n = 1'b1;
    presetn = 1'b1;
    note("apb_clk: reset after an exit");
`ifdef OCC_WHOLE_BLOCK
    apb_transfer(1'b0, 12'h008, 32'h0, data, error);
    if (data !== 32'hFFFF_FFFF || error !== 1'b0) begin
      fail($sformatf("apb_clk: FILL_THRESHOLD read %h with pslverr %b in the first pclk cycle after presetn at %.4f ns, expected ffffffff and 0",
                     data, error, $realtime));
    end
    written = $urandom();
    apb_transfer(1'b1, 12'h008, written, data, error);
    apb_transfer(1'b0, 12'h008, 32'h0, data, error);
    if (data !== written || error !== 1'b0) begin
      fail($sformatf("apb_clk: FILL_THRESHOLD read %h with pslverr %b after writing %h at %.4f ns", data, error, written, $realtime));
    end
    apb_accesses++;
    align_to_grid();
`endif
    apb_case = "functional mode";
  endtask

  // Mode changes
  // In static mode both PLL clocks are held low across the change, as the
  // rule of the earlier releases asks. Under apb_held_low pclk and scan_clk
  // are held low too, each for at least half a period before the change,
  // and a running scan_clk skips one pulse. Otherwise a PLL clock or pclk
  // may be held low or high for a while inside the change, which must only
  // delay its counts, scan_clk stops low within 10 ns of the change, and
  // presetn may be asserted inside an entry.
  task automatic change_mode(logic value, condition_e condition, bit reset_inside, bit scan_pulse_inside);
    int  direction;
    real release_time;
    real pclk_release;
    bit  scan_restart;

    direction = value ? 0 : 1;
    scan_restart = 1'b0;
    if (static_mode) begin
      pll_hold = '{1'b1, 1'b1};
    end
    if (apb_held_low) begin
      pclk_hold = 1'b1;
      scan_restart = scan_clk_run;
      hold_scan_clk();
      wait (pclk_stopped);
    end
    if (static_mode) begin
      wait (pll_stopped[0] && pll_stopped[1]);
    end
    if (static_mode || apb_held_low) begin
      align_to_grid();
      #(draw_ns(1000, 3000));
    end
    if (apb_held_low) begin
      wait_until(scan_fall_time + SCAN_PERIOD / 2.0 + draw_ns(1, 2000));
    end

    for (int c = 0; c < CONTROLLERS; c++) begin
      if (pll_rise_time[c] == $realtime || pll_fall_time[c] == $realtime) begin
        fail($sformatf("bench: test_mode changes on an edge of the %s PLL clock", NAME[c]));
      end
      change_base[c] = pll_rises[c];
      change_pulse[c] = value ? 0 : -1;
      change_a2[c].delete();
      change_b2[c].delete();
      exit_open[c] = 1'b0;
      exit_missed[c] = 1'b0;
      path[c] = value ? PATH_ENTRY : PATH_EXIT;
      change_phase[direction][c].push_back(pll_phase(c, $realtime));
    end
    change_time = $realtime;
    change_scan_en_low = scan_en_low_since;
    change_number++;
    changes[direction][condition]++;
    test_mode <= value;
    apb_begin_change(value, condition);

    release_time = change_time;
    pclk_release = change_time;
    fork
      begin
        int  stopped;
        bit  stop_high;

        if (static_mode || apb_held_low) begin
          #(draw_ns(1000, 4000));
          pll_hold = '{1'b0, 1'b0};
          pclk_hold = 1'b0;
          scan_clk_run = scan_clk_run || scan_restart;
          release_time = $realtime;
          pclk_release = $realtime;
        end else if ($urandom_range(5) == 0) begin
          stopped = $urandom_range(CONTROLLERS - 1);
          stop_high = $urandom_range(1);
          #(draw_ns(0, 6000));
          if (stop_high) begin
            pll_hold_high[stopped] = 1'b1;
          end else begin
            pll_hold[stopped] = 1'b1;
          end
          #(draw_ns(1000, 20000));
          pll_hold[stopped] = 1'b0;
          pll_hold_high[stopped] = 1'b0;
          release_time = $realtime;
          pll_stops++;
          tally(stopped, stop_high ? "PLL clock held high inside a change" : "PLL clock held low inside a change");
        end
      end

      begin
        if (!apb_held_low && scan_clk_run) begin
          if (scan_pulse_inside) begin
            @(posedge scan_clk);
            #0.001;
          end else begin
            #(draw_ns(0, 5000));
          end
          scan_clk_run = 1'b0;
          note($sformatf("apb_clk: %s with scan_clk stopped low soon after", value ? "entry" : "exit"));
        end
      end

      begin
        bit stop_high;

        if (!apb_held_low && $urandom_range(7) == 0) begin
          stop_high = $urandom_range(1);
          #(draw_ns(0, 30000));
          if (stop_high) begin
            pclk_hold_high = 1'b1;
          end else begin
            pclk_hold = 1'b1;
          end
          #(draw_ns(1000, 30000));
          pclk_hold = 1'b0;
          pclk_hold_high = 1'b0;
          pclk_release = $realtime;
          note(stop_high ? "apb_clk: pclk held high inside a change" : "apb_clk: pclk held low inside a change");
        end
      end

      begin
        if (reset_inside && value) begin
          #(draw_ns(0, 45000));
          presetn_fall_time = $realtime;
          presetn = 1'b0;
          note("apb_clk: presetn asserted inside an entry");
        end
      end
    join

    // Rules 1 and 2 hold until here, and nothing is shifted or counted
    // before
    wait_until(change_time + APB_CHANGE_HOLD + draw_ns(0, 4000));
    wait_until(release_time + CHANGE_HOLD);
    wait_until(pclk_release + APB_CHANGE_HOLD);
    for (int c = 0; c < CONTROLLERS; c++) begin
      end_change(c, value, condition);
    end
    apb_end_change(value, condition);
  endtask

  function automatic string joined(ref string items [$]);
    string text;

    text = "";
    foreach (items[i]) begin
      text = {text, (i > 0) ? ", " : "", items[i]};
    end
    return (items.size() == 0) ? "no change" : text;
  endfunction

  function automatic void end_change(int c, logic value, condition_e condition);
    string direction;
    string a2_expected;
    string b2_expected;
    string a2_seen;
    string b2_seen;
    string pulse_seen;

    direction = value ? "entry" : "exit";
    a2_expected = value ? "A2 fell at F2" : "A2 rose at F3";
    b2_expected = value ? "B2 rose at F3" : "B2 fell at F2";
    a2_seen = joined(change_a2[c]);
    b2_seen = joined(change_b2[c]);
    if (value) begin
      pulse_seen = (change_pulse[c] > 0) ? $sformatf("last PLL pulse at R%0d", change_pulse[c]) : "no PLL pulse after the change";
    end else begin
      pulse_seen = (change_pulse[c] > 0) ? $sformatf("first PLL pulse at R%0d", change_pulse[c]) : "no PLL pulse";
    end

    $display("change %0d %s: %s at %.4f ns, %s%s, phase %.3f of the PLL period: %s; %s; %s",
             change_number, NAME[c], direction, change_time, CONDITION_NAME[condition],
             (condition == HELD_EN_HIGH) ? "" : $sformatf(" for %.3f ns", change_time - change_scan_en_low),
             pll_phase(c, change_time), a2_seen, b2_seen, pulse_seen);
    tally(c, {direction, ": ", a2_seen});
    tally(c, {direction, ": ", b2_seen});
    tally(c, {direction, ": ", pulse_seen});

    if (static_mode) begin
      // Any safe order of the selects passes, with the counts as bounds
      if (change_a2[c].size() != 1 || change_b2[c].size() != 1) begin
        fail($sformatf("%s: %s at %.4f ns: %s and %s, expected one change of each select",
                       NAME[c], direction, change_time, a2_seen, b2_seen));
      end
      if (!value && change_pulse[c] < 1) begin
        fail($sformatf("%s: exit at %.4f ns: no PLL pulse at clk_out afterwards", NAME[c], change_time));
      end
    end else begin
      if (a2_seen != a2_expected || b2_seen != b2_expected) begin
        fail($sformatf("%s: %s at %.4f ns: %s and %s, expected %s and %s",
                       NAME[c], direction, change_time, a2_seen, b2_seen, a2_expected, b2_expected));
      end
      if (value && change_pulse[c] != ENTRY_LAST_PULSE) begin
        fail($sformatf("%s: entry at %.4f ns: %s, expected the last at R%0d",
                       NAME[c], change_time, pulse_seen, ENTRY_LAST_PULSE));
      end
      if (!value && change_pulse[c] != EXIT_FIRST_PULSE) begin
        fail($sformatf("%s: exit at %.4f ns: %s, expected the first at R%0d",
                       NAME[c], change_time, pulse_seen, EXIT_FIRST_PULSE));
      end
    end
    path[c] = value ? PATH_TEST : PATH_PLL;
  endfunction

  // Power-up in test mode, with test_mode and scan_en high and presetn
  // asserted from the start. scan_en holds the capture sequencers, which
  // have no reset. The selects are not known before pclk and the PLL clocks have run,
  // so checking begins just ahead of the first shift edge, which comes once
  // pclk has run for 5 periods from its first edge. Captures and an exit
  // follow as in a session.
  task automatic power_up_in_test_mode();
    real        first_shift;
    condition_e exit_condition;
    int         capture_count;

    apb_case = "power-up in test mode";
    #(POWER_UP_RESET);
    rst_n = 1'b1;
    first_shift = pclk_offset - 0.00075 + APB_CHANGE_HOLD + ($urandom_range(1) ? draw_ns(1, 500) : draw_ns(1, 10000));
    wait_until(first_shift - 1.0);
    for (int c = 0; c < CONTROLLERS; c++) begin
      path[c] = PATH_TEST;
      last_a2[c] = select_a2[c];
      last_b2[c] = select_b2[c];
      if (select_a2[c] !== 1'b0 || select_b2[c] !== 1'b1) begin
        fail($sformatf("%s: selects A2 %b and B2 %b after power-up in test mode", NAME[c], select_a2[c], select_b2[c]));
      end
    end
    apb_path = PATH_TEST;
    apb_last_a2 = apb_a2;
    apb_last_b2 = apb_b2;
    test_path_open = 1'b1;
    shift_not_before = first_shift;
    checking = 1'b1;
    measure_register_length();
    $display("apb_clk: power-up in test mode: first shift edge %.4f ns after the first pclk edge%s, %0d shift edges reached the APB domain",
             first_shift - pclk_offset, pclk_held_at_power_up ? " (pclk held low until now)" : "", apb_shift_edges);
    note("apb_clk: power-up in test mode");
    pclk_hold = 1'b0;

    exit_condition = condition_e'($urandom_range(2));
    capture_count = $urandom_range(3, 1);
    for (int k = 0; k < capture_count; k++) begin
      capture(CONTROLLERS'($urandom_range(3)), $urandom_range(4, 1), draw_ns(0, 4000),
              $urandom_range(1), (k == capture_count - 1) && (exit_condition != HELD_EN_HIGH));
    end
    exit_test(exit_condition, $urandom_range(1));
    reset_after_exit();
    run_functional(draw_ns(20000, 150000), $urandom_range(1));
  endtask

  // Entry, from functional mode
  // An entry with R46's state (pclk low and scan_clk high) is taken from
  // within a scan_clk pulse at a time when pclk is low. Another entry with
  // scan_clk running can be placed so that one more scan_clk pulse rises
  // within 5 ns of it.
  task automatic enter_test(condition_e condition, bit r46, bit reset_inside);
    bit scan_pulse_inside;

    scan_pulse_inside = condition == RUNNING_EN_LOW && !r46 && !apb_held_low && $urandom_range(1);
    if (condition == RUNNING_EN_LOW) begin
      scan_en <= 1'b0;
      scan_clk_run = 1'b1;
      #(entry_scan_en_low);
    end else begin
      hold_scan_clk();
      scan_en <= (condition == HELD_EN_HIGH);
      #(CHANGE_HOLD);
    end
    if (static_mode) begin
      #(SCAN_EN_LOW);
    end
    if (r46) begin
      // pclk and scan_clk share a period, so pclk's phase is moved on each try
      do begin
        pclk_stretch = draw_ns(0, 9999);
        @(posedge scan_clk);
        #(draw_ns(100, 4800));
      end while (pclk !== 1'b0 || scan_clk !== 1'b1);
    end else if (scan_pulse_inside) begin
      @(posedge scan_clk);
      #(draw_ns(5100, 9000));
    end else begin
      #(draw_ns(1, 5000));
    end
    change_mode(1'b1, condition, reset_inside, scan_pulse_inside);
    test_path_open = 1'b1;
  endtask

  // Exit, after a shift (scan_en high) or a capture (scan_en low). A presetn
  // asserted in test mode is released 10 ns or more before the exit. With
  // scan_clk running, the exit can be placed so that one more scan_clk pulse
  // rises within 5 ns of it.
  real scan_en_fall_time = -1.0;

  task automatic exit_test(condition_e condition, bit scan_pulse_inside);
    if (presetn !== 1'b1) begin
      wait_until(presetn_fall_time + APB_RESET_LENGTH);
      presetn = 1'b1;
      presetn_rise_time = $realtime;
    end
    if (condition == HELD_EN_HIGH) begin
      scan_clk_run = 1'b1;
      wait_shifts($urandom_range(3, 1));
      hold_scan_clk();
      #(CHANGE_HOLD);
    end else begin
      if (condition == HELD_EN_LOW) begin
        hold_scan_clk();
      end else begin
        scan_clk_run = 1'b1;
      end
      wait_until(scan_en_fall_time + SCAN_EN_LOW);
    end
    wait_until(presetn_rise_time + CHANGE_HOLD);
    scan_pulse_inside = scan_pulse_inside && condition == RUNNING_EN_LOW && !apb_held_low;
    if (scan_pulse_inside) begin
      @(posedge scan_clk);
      #(draw_ns(5100, 9000));
    end else begin
      #(draw_ns(1, 5000));
    end
    if (capture_open) begin
      close_capture();
    end
    test_path_open = 1'b0;
    change_mode(1'b0, condition, 1'b0, scan_pulse_inside);
  endtask

  // Register length, from a single one shifted through zeros
  task automatic measure_register_length();
    bit seen_one [CONTROLLERS];

    scan_en <= 1'b1;
    scan_clk_run = 1'b1;
    cfg_si <= '0;
    wait_shifts(2 * MAX_REGISTER_LENGTH);
    cfg_si <= '1;
    wait_shifts(1);
    cfg_si <= '0;
    seen_one = '{1'b0, 1'b0};
    for (int k = 1; k <= 2 * MAX_REGISTER_LENGTH; k++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CONTROLLERS; c++) begin
        if (!seen_one[c] && cfg_so[c] === 1'b1) begin
          seen_one[c] = 1'b1;
          register_length[c] = k;
        end else if (!seen_one[c] && cfg_so[c] !== 1'b0) begin
          fail($sformatf("%s: control register output is %b while zeros shift out", NAME[c], cfg_so[c]));
        end
      end
      wait_shifts(1);
    end
    for (int c = 0; c < CONTROLLERS; c++) begin
      if (!seen_one[c] || register_length[c] > MAX_REGISTER_LENGTH) begin
        fail($sformatf("%s: the control register did not pass a one to its output", NAME[c]));
        register_length[c] = 0;
      end else begin
        $display("%s: control register of %0d bits", NAME[c], register_length[c]);
      end
    end
  endtask

  // One capture
  // The control registers are loaded with the requested bit, so bit 0 holds
  // it whatever the register length. scan_en falls up to 4 ns after the last
  // shift edge and rises 20 ns later, the shortest low time allowed, unless
  // test mode ends next. cfg_si is inverted meanwhile, so a register that
  // shifts during the capture shows at its output. The next shift edge comes
  // 25 ns or more after the last, within 0.5 ns of it in half the captures.
  task automatic capture(bit [CONTROLLERS-1:0] two_pulses, int shifts, real delay, bit held, bit stay_low);
    int length;

    length = (register_length[0] > register_length[1]) ? register_length[0] : register_length[1];
    if (shifts < length) begin
      shifts = length;
    end
    cfg_si <= two_pulses;
    if (scan_en !== 1'b1) begin
      scan_en <= 1'b1;
    end
    scan_clk_run = 1'b1;
    scan_low_stretch = draw_ns(0, 1249);
    wait_shifts(shifts);

    // scan_en falls
    if (held) begin
      scan_clk_run = 1'b0;
    end
    #(delay);
    scan_en <= 1'b0;
    cfg_si <= ~two_pulses;
    scan_en_fall_time = $realtime;
    capture_scan_edge = scan_rise_time;
    shift_wait_open = !stay_low;
    if (!short_shift_wait && !stay_low) begin
      shift_not_before = capture_scan_edge + SHIFT_AFTER_CAPTURE + ($urandom_range(1) ? draw_ns(0, 500) : draw_ns(0, 15000));
    end
    capture_number++;
    capture_two = two_pulses;
    capture_sampled = 1'b0;
    for (int c = 0; c < CONTROLLERS; c++) begin
      capture_edges[c].delete();
      capture_shortest[c] = 1.0e9;
    end
    capture_open = 1'b1;
    $display("capture %0d: %0d shift cycles, scan_en falls %.3f ns after scan_clk rose, scan_clk %s, pulses asked %0d and %0d",
             capture_number, shifts, delay, held ? "held low" : "running",
             two_pulses[0] ? 2 : 1, two_pulses[1] ? 2 : 1);

    // The latch takes the low value now or at the fall of scan_clk
    if (scan_clk === 1'b1) begin
      @(negedge scan_clk);
    end
    for (int c = 0; c < CONTROLLERS; c++) begin
      capture_base[c] = pll_rises[c];
      sample_phase[c].push_back(pll_phase(c, $realtime));
    end
    capture_sampled = 1'b1;
    $display("capture %0d: scan_en sampled at %.4f ns, at %.3f and %.3f of the PLL periods",
             capture_number, $realtime, pll_phase(0, $realtime), pll_phase(1, $realtime));

    wait_until(scan_en_fall_time + SCAN_EN_LOW);
    if (!stay_low) begin
      close_capture();
      scan_en <= 1'b1;
      scan_clk_run = 1'b1;
    end
  endtask

  function automatic void close_capture();
    int expected;
    int count;

    capture_open = 1'b0;
    for (int c = 0; c < CONTROLLERS; c++) begin
      expected = (capture_two[c] ? 2 : 1) + count_offset;
      count = capture_edges[c].size();
      $display("capture %0d %s: %0d requested, %0d counted at %s, shortest phase %.4f ns",
               capture_number, NAME[c], capture_two[c] ? 2 : 1, count,
               count > 0 ? $sformatf("R%0d%s", capture_edges[c][0], count > 1 ? $sformatf(" to R%0d", capture_edges[c][count-1]) : "") : "none",
               capture_shortest[c]);
      captures_of[c][capture_two[c]]++;
      capture_total[c] += count;
      if (count != expected) begin
        fail($sformatf("%s: capture %0d gave %0d pulses, expected %0d", NAME[c], capture_number, count, expected));
      end
      for (int k = 0; k < count; k++) begin
        tally(c, $sformatf("capture pulse %0d at R%0d", k + 1, capture_edges[c][k]));
        if (k < 2 && capture_edges[c][k] != FIRST_CAPTURE_EDGE + k) begin
          fail($sformatf("%s: capture %0d: pulse %0d at R%0d after scan_en was sampled, expected R%0d",
                         NAME[c], capture_number, k + 1, capture_edges[c][k], FIRST_CAPTURE_EDGE + k));
        end
      end
    end
  endfunction

  // Functional window, with scan_clk and scan_en toggling if asked
  task automatic run_functional(real length, bit pulse_scan_clk);
    int start [CONTROLLERS];

    pclk_stretch = draw_ns(0, 9999);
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
      $display("%s: %0d PLL pulses at clk_out in %.1f ns of functional mode, scan_clk %s",
               NAME[c], functional_pulses[c] - start[c], length, pulse_scan_clk ? "running" : "held low");
    end
  endtask

  // One test session, from functional mode back to functional mode. The
  // first three take each tester state once at entry and at exit, the first
  // entry in R46's state, the second with presetn asserted inside it, and
  // the first exit is followed by a reset.
  task automatic test_session(int session);
    condition_e entry_condition;
    condition_e exit_condition;
    int         capture_count;

    if (static_mode) begin
      entry_condition = HELD_EN_HIGH;
      exit_condition = condition_e'($urandom_range(1));
    end else if (session < 3) begin
      entry_condition = condition_e'((session + 2) % 3);
      exit_condition = condition_e'((5 - session) % 3);
    end else begin
      entry_condition = condition_e'($urandom_range(2));
      exit_condition = condition_e'($urandom_range(2));
    end
    enter_test(entry_condition, !apb_held_low && session == 0, session == 1 || $urandom_range(5) == 0);
    pclk_stretch = draw_ns(0, 9999);
    if (session == 0) begin
      measure_register_length();
    end

    // The first capture follows entry after a short shift
    capture_count = (session == 0) ? 3 : $urandom_range(3, 1);
    for (int k = 0; k < capture_count; k++) begin
      capture(CONTROLLERS'($urandom_range(3)), $urandom_range(4, 1), draw_ns(0, 4000),
              $urandom_range(1), (k == capture_count - 1) && (exit_condition != HELD_EN_HIGH));
    end

    exit_test(exit_condition, session == 0 || $urandom_range(1));
    if (session == 0 || $urandom_range(2) == 0) begin
      reset_after_exit();
    end
    run_functional(draw_ns(20000, 150000), $urandom_range(1));
  endtask

  function automatic bit captures_unswept();
    for (int c = 0; c < CONTROLLERS; c++) begin
      if (widest_phase_gap(sample_phase[c], pll_period[c]) > pll_period[c] / 4.0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Sequence
  initial begin
    real whole_ps;

    if ($value$plusargs("count_offset=%d", count_offset)) begin
      $display("expected pulse counts offset by %0d", count_offset);
    end
    if ($test$plusargs("static_mode")) begin
      static_mode = 1'b1;
      $display("static mode: test_mode changes only with both PLL clocks held low, and the counts of each change are bounds");
    end
    if (static_mode || $test$plusargs("apb_held_low")) begin
      apb_held_low = 1'b1;
      $display("APB rule of releases 1.3 and 1.4: pclk held low and scan_clk low at each change, and the counts of the APB select are bounds");
    end
    if ($test$plusargs("short_shift_wait")) begin
      short_shift_wait = 1'b1;
      $display("tester of the earlier benches: the first shift edge after a capture once scan_en has been low for 20 ns");
    end
    if ($test$plusargs("pclk_held_at_power_up")) begin
      pclk_held_at_power_up = 1'b1;
      pclk_hold = 1'b1;
    end
    if (pclk_held_at_power_up || $test$plusargs("power_up_test_mode")) begin
      power_up_test_mode = 1'b1;
      test_mode = 1'b1;
      scan_en = 1'b1;
      $display("power-up in test mode with presetn asserted%s", pclk_held_at_power_up ? ", pclk held low until the first shifts are done" : "");
    end
    void'($value$plusargs("sessions=%d", sessions));
    if ($value$plusargs("entry_scan_en_low_ns=%f", entry_scan_en_low)) begin
      entry_scan_en_low = real'($rtoi(entry_scan_en_low * 1000.0 + 0.5)) / 1000.0;
      $display("scan_en low for at least %.3f ns before an entry with scan_clk running", entry_scan_en_low);
    end

    // Core PLL period, in whole picoseconds so that its edges stay off the grid
    if ($value$plusargs("core_period_ns=%f", pll_period[0])) begin
      whole_ps = real'($rtoi(pll_period[0] * 1000.0 + 0.5)) / 1000.0;
      if (pll_period[0] <= 0.2 || pll_period[0] > whole_ps + 1.0e-9 || pll_period[0] < whole_ps - 1.0e-9) begin
        $fatal(1, "+core_period_ns=%.6f must be a whole number of picoseconds over 0.2 ns", pll_period[0]);
      end
      pll_period[0] = whole_ps;
    end
    pll_offset[0] = draw_ns(0, 999) + 0.00025;
    pll_offset[1] = draw_ns(0, 999) + 0.0005;
    pclk_offset = draw_ns(0, 9999) + 0.00075;
    pll_ready = 1'b1;
    $display("%s: PLL period %.4f ns, first edge %.5f ns; %s: PLL period %.4f ns, first edge %.5f ns; pclk: period %.1f ns, first edge %.5f ns",
             NAME[0], pll_period[0], pll_offset[0], NAME[1], pll_period[1], pll_offset[1], APB_PERIOD, pclk_offset);
`ifdef OCC_NETLIST
    $display("netlist: clk_out and the selects at each u_out_mux/u_cell and u_pclk_mux/u_cell, the control registers at the first flops of chains 0 and 15");
`elsif OCC_BLOCK
    $display("block RTL: clk_out and the selects at each u_out_mux.u_cell and u_pclk_mux.u_cell, the control registers at scan_out[0] and scan_out[15]");
`endif

    // presetn is held for its minimum length from power-up, with scan_clk
    // still, and the APB domain must see every pclk pulse from the first
    fork
      begin
        #(APB_RESET_LENGTH + draw_ns(0, 9999));
        presetn = 1'b1;
        apb_power_up = 1'b0;
        if (!power_up_test_mode) begin
          if (apb_power_up_edges < 2) begin
            fail("apb_clk: no pclk edge checked at power-up");
          end
          $display("apb_clk: power-up with presetn asserted: apb_clk followed %0d pclk edges from the first", apb_power_up_edges);
        end
      end
    join_none

    // Power-up: with the resets held outside test mode, clk_out follows the
    // PLL clock from its first edge. The selects of release 1.3 come out of
    // X after three PLL cycles.
    if (power_up_test_mode) begin
      power_up_in_test_mode();
    end else begin
      #(POWER_UP_RESET);
      rst_n = 1'b1;
      for (int c = 0; c < CONTROLLERS; c++) begin
        if (power_up_edges[c] < 2) begin
          fail($sformatf("%s: no PLL edge checked at power-up", NAME[c]));
        end
        $display("%s: power-up with the resets held: clk_out followed %0d PLL edges from the first", NAME[c], power_up_edges[c]);
      end
      #(30.0 - POWER_UP_RESET);
      for (int c = 0; c < CONTROLLERS; c++) begin
        last_a2[c] = select_a2[c];
        last_b2[c] = select_b2[c];
        if (select_a2[c] !== 1'b1 || select_b2[c] !== 1'b0) begin
          fail($sformatf("%s: selects A2 %b and B2 %b in functional mode", NAME[c], select_a2[c], select_b2[c]));
        end
      end
      apb_last_a2 = apb_a2;
      apb_last_b2 = apb_b2;
      checking = 1'b1;
      run_functional(100.0, 1'b0);
    end
    if (presetn !== 1'b1) begin
      wait (presetn === 1'b1);
      align_to_grid();
    end
    apb_case = "functional mode";

    for (int session = 0; session < sessions; session++) begin
      test_session(session);
    end

    // A seed whose captures left more than a quarter of a PLL period
    // unswept gets up to eight more sessions
    for (int extra = 0; extra < 8 && captures_unswept(); extra++) begin
      test_session(sessions + extra);
      note("bench: sessions added for the capture sweep");
    end
    hold_scan_clk();
    #20.0;
    checking = 1'b0;

    // Phase sweeps
    // A gap of more than a quarter period means that the captures no longer
    // move the sampling of scan_en against that PLL clock, and of more than
    // half a period that the mode changes missed half of its phases.
    for (int c = 0; c < CONTROLLERS; c++) begin
      $display("%s: widest gaps in the PLL period: %.4f ns between scan_en samples, %.4f ns between entries, %.4f ns between exits",
               NAME[c], widest_phase_gap(sample_phase[c], pll_period[c]),
               widest_phase_gap(change_phase[0][c], pll_period[c]), widest_phase_gap(change_phase[1][c], pll_period[c]));
      if (widest_phase_gap(sample_phase[c], pll_period[c]) > pll_period[c] / 4.0) begin
        fail($sformatf("%s: the captures left %.4f ns of the PLL period unswept", NAME[c], widest_phase_gap(sample_phase[c], pll_period[c])));
      end
      for (int direction = 0; direction < 2; direction++) begin
        if (widest_phase_gap(change_phase[direction][c], pll_period[c]) > pll_period[c] / 2.0) begin
          fail($sformatf("%s: the %s left %.4f ns of the PLL period unswept", NAME[c], direction ? "exits" : "entries",
                         widest_phase_gap(change_phase[direction][c], pll_period[c])));
        end
      end
    end
    $display("apb_clk: widest gaps in the pclk period: %.4f ns between entries, %.4f ns between exits",
             widest_phase_gap(apb_change_phase[0], APB_PERIOD), widest_phase_gap(apb_change_phase[1], APB_PERIOD));
    if (!apb_held_low) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (widest_phase_gap(apb_change_phase[direction], APB_PERIOD) > APB_PERIOD / 2.0) begin
          fail($sformatf("apb_clk: the %s left %.4f ns of the pclk period unswept", direction ? "exits" : "entries",
                         widest_phase_gap(apb_change_phase[direction], APB_PERIOD)));
        end
      end
      if (!seen.exists("apb_clk: entry with pclk low and scan_clk high (R46)")) begin
        fail("bench: no entry with pclk low and scan_clk high");
      end
    end

    // Summary
    for (int direction = 0; direction < 2; direction++) begin
      for (int condition = 0; condition < 3; condition++) begin
        $display("%s with %s: %0d", direction ? "exits" : "entries", CONDITION_NAME[condition], changes[direction][condition]);
      end
    end
    $display("PLL clock held inside a change: %0d times", pll_stops);
    $display("first shift edges after a capture: %0d, the earliest %.4f ns after the scan_clk edge behind which scan_en fell, %0d under %.1f ns and %0d within 0.5 ns above it",
             shift_waits, shift_wait_shortest, shift_waits_short, SHIFT_AFTER_CAPTURE, shift_waits_near);
    for (int c = 0; c < CONTROLLERS; c++) begin
      $display("%s: %0d captures (%0d of one pulse, %0d of two), %0d capture pulses, %0d shift pulses, %0d functional pulses",
               NAME[c], capture_number, captures_of[c][0], captures_of[c][1], capture_total[c], shift_pulses[c], functional_pulses[c]);
      $display("%s: shortest high phase %.4f ns, shortest low phase %.4f ns, half periods %.4f ns (PLL) and %.4f ns (scan_clk)",
               NAME[c], shortest_high[c], shortest_low[c], pll_period[c] / 2.0, SCAN_PERIOD / 2.0);
      foreach (seen[key]) begin
        if (key.substr(0, NAME[c].len() - 1) == NAME[c]) begin
          $display("%s: %0d times", key, seen[key]);
        end
      end
    end
    $display("apb_clk: %0d pclk pulses in functional mode, %0d scan_clk pulses in test mode, %0d APB accesses after a reset",
             apb_pclk_pulses, apb_scan_pulses, apb_accesses);
    $display("apb_clk: shortest high phase %.4f ns, shortest low phase %.4f ns, half periods %.4f ns (pclk and scan_clk)",
             apb_shortest_high, apb_shortest_low, APB_PERIOD / 2.0);
    foreach (seen[key]) begin
      if (key.substr(0, 7) == "apb_clk:" || key.substr(0, 5) == "bench:") begin
        $display("%s: %0d times", key, seen[key]);
      end
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "clock controller checks failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Test mode: every shift edge reaches the APB domain. This process stays
  // below the sequence, because each process takes its random seed in the
  // order of the source, and a seed must keep its draw.
  always @(posedge scan_clk) begin
    if (checking && shift_edge && apb_path == PATH_TEST) begin
      #(SETTLE);
      if (apb_clk !== 1'b1 || apb_rise_time != scan_rise_time) begin
        fail($sformatf("apb_clk: no pulse for the shift edge at %.4f ns, apb_clk %b with A2 %b and B2 %b (%s)",
                       scan_rise_time, apb_clk, apb_a2, apb_b2, apb_case));
      end else begin
        apb_shift_edges++;
      end
    end
  end

  // Watchdog
  initial begin
    #500us;
    $display("BENCH FAIL: watchdog at %.0f ns", $realtime);
    $fatal(1, "clock controller bench did not finish");
  end

endmodule
