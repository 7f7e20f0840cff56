// Clock controller testbench: mode changes, shift and capture clocks at clk_out

module occ_tb;

  timeunit 1ns;
  timeprecision 10fs;

  localparam int CONTROLLERS = 2;
  localparam real SCAN_PERIOD = 10.0;
  localparam real CHANGE_HOLD = 10.0;
  localparam real SCAN_EN_LOW = 20.0;
  localparam int MAX_REGISTER_LENGTH = 16;
  localparam int FIRST_CAPTURE_EDGE = 7;
  localparam int ENTRY_LAST_PULSE = 2;
  localparam int EXIT_FIRST_PULSE = 4;
  localparam real EPSILON = 0.001;
  localparam string NAME [CONTROLLERS] = '{"occ_core", "occ_mem"};

  // Every event of the bench lies on a 1 ps grid, and every PLL edge 0.25 or
  // 0.5 ps off it, so each edge at clk_out has exactly one source. Settled
  // values are read 0.1 ps after an edge, before anything else can happen.
  localparam real SETTLE = 0.0001;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_PLL,
    SOURCE_SCAN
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
  logic [CONTROLLERS-1:0] cfg_si = '0;
  wire  [CONTROLLERS-1:0] cfg_so;
  wire  [CONTROLLERS-1:0] clk_out;
  wire  [CONTROLLERS-1:0] select_a1;
  wire  [CONTROLLERS-1:0] select_a2;
  wire  [CONTROLLERS-1:0] select_b1;
  wire  [CONTROLLERS-1:0] select_b2;

`ifdef OCC_NETLIST
  // Final netlist of the block, with every other input held at 0 and the
  // resets asserted. The control registers are the first flops of chains 0
  // and 15, and the generated include names them.
  wire [15:0] scan_in = {cfg_si[1], 14'b0, cfg_si[0]};

  kimbolton_qm u_dut (
    .clk_core      (pll_clk[0]),
    .clk_mem       (pll_clk[1]),
    .pclk          (1'b0),
    .presetn       (1'b0),
    .rst_core_n    (1'b0),
    .rst_mem_n     (1'b0),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (),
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
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'b0),
    .pwdata        (32'b0),
    .prdata        (),
    .pready        (),
    .pslverr       ()
  );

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

  `include "occ_netlist_probes.svh"
`else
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

  // Output cell pins
  assign select_a1[0] = u_occ_core.u_out_mux.u_cell.A1;
  assign select_a1[1] = u_occ_mem.u_out_mux.u_cell.A1;
  assign select_a2[0] = u_occ_core.u_out_mux.u_cell.A2;
  assign select_a2[1] = u_occ_mem.u_out_mux.u_cell.A2;
  assign select_b1[0] = u_occ_core.u_out_mux.u_cell.B1;
  assign select_b1[1] = u_occ_mem.u_out_mux.u_cell.B1;
  assign select_b2[0] = u_occ_core.u_out_mux.u_cell.B2;
  assign select_b2[1] = u_occ_mem.u_out_mux.u_cell.B2;
`endif

  // Options
  // The second rule keeps scan_clk or scan_en low from 10 ns before a change.
  // entry_scan_en_low_ns sets how long scan_en is low before an entry with
  // scan_clk running, so that a shorter time can show what the rule avoids.
  int  count_offset = 0;
  bit  static_mode = 1'b0;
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

  function automatic void tally(int c, string what);
    string key;

    key = {NAME[c], ": ", what};
    if (seen.exists(key)) begin
      seen[key]++;
    end else begin
      seen[key] = 1;
    end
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
  // and 1 GHz periods.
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

  always begin
    low_phase = SCAN_PERIOD / 2.0 + scan_low_stretch;
    scan_low_stretch = 0.0;
    #(low_phase);
    if (scan_clk_run) begin
      shift_edge = (test_mode === 1'b1) && (scan_en === 1'b1);
      if (shift_edge && !test_path_open) begin
        fail($sformatf("bench: shift edge at %.4f ns before the test path is open", $realtime));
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

  // Mode changes
  // In static mode both PLL clocks are held low across the change, as the
  // rule of the earlier releases asks. Otherwise one of them may be held low
  // or high for a while inside the change, which must only delay its counts.
  task automatic change_mode(logic value, condition_e condition);
    int  direction;
    int  stopped;
    bit  stop_high;
    real stop_at;
    real release_time;

    direction = value ? 0 : 1;
    if (static_mode) begin
      pll_hold = '{1'b1, 1'b1};
      wait (pll_stopped[0] && pll_stopped[1]);
      align_to_grid();
      #(draw_ns(1000, 3000));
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

    release_time = change_time;
    if (static_mode) begin
      #(draw_ns(1000, 4000));
      pll_hold = '{1'b0, 1'b0};
      release_time = $realtime;
    end else if ($urandom_range(5) == 0) begin
      stopped = $urandom_range(CONTROLLERS - 1);
      stop_high = $urandom_range(1);
      stop_at = change_time + draw_ns(0, 6000);
      wait_until(stop_at);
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

    // Rule 1 holds until here, and nothing is shifted or counted before
    wait_until(change_time + CHANGE_HOLD + draw_ns(0, 4000));
    wait_until(release_time + CHANGE_HOLD);
    for (int c = 0; c < CONTROLLERS; c++) begin
      end_change(c, value, condition);
    end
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

  // Entry, from functional mode
  task automatic enter_test(condition_e condition);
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
    #(draw_ns(1, 5000));
    change_mode(1'b1, condition);
    test_path_open = 1'b1;
  endtask

  // Exit, after a shift (scan_en high) or a capture (scan_en low)
  real scan_en_fall_time = -1.0;

  task automatic exit_test(condition_e condition);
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
    #(draw_ns(1, 5000));
    if (capture_open) begin
      close_capture();
    end
    test_path_open = 1'b0;
    change_mode(1'b0, condition);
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
  // shifts during the capture shows at its output.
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

  // Sequence
  initial begin
    real          whole_ps;
    condition_e   entry_condition;
    condition_e   exit_condition;
    int           capture_count;

    if ($value$plusargs("count_offset=%d", count_offset)) begin
      $display("expected pulse counts offset by %0d", count_offset);
    end
    if ($test$plusargs("static_mode")) begin
      static_mode = 1'b1;
      $display("static mode: test_mode changes only with both PLL clocks held low, and the counts of each change are bounds");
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
    pll_ready = 1'b1;
    $display("%s: PLL period %.4f ns, first edge %.5f ns; %s: PLL period %.4f ns, first edge %.5f ns",
             NAME[0], pll_period[0], pll_offset[0], NAME[1], pll_period[1], pll_offset[1]);
`ifdef OCC_NETLIST
    $display("netlist: clk_out and the selects at each u_out_mux/u_cell, the control registers at the first flops of chains 0 and 15");
`endif

    // The selects of release 1.3 come out of X after three PLL cycles
    #30.0;
    for (int c = 0; c < CONTROLLERS; c++) begin
      last_a2[c] = select_a2[c];
      last_b2[c] = select_b2[c];
      if (select_a2[c] !== 1'b1 || select_b2[c] !== 1'b0) begin
        fail($sformatf("%s: selects A2 %b and B2 %b in functional mode", NAME[c], select_a2[c], select_b2[c]));
      end
    end
    checking = 1'b1;
    run_functional(100.0, 1'b0);

    for (int session = 0; session < sessions; session++) begin
      entry_condition = static_mode ? HELD_EN_HIGH : condition_e'($urandom_range(2));
      if (static_mode) begin
        exit_condition = condition_e'($urandom_range(1));
      end else begin
        exit_condition = condition_e'($urandom_range(2));
      end
      enter_test(entry_condition);
      if (session == 0) begin
        measure_register_length();
      end

      // The first capture follows entry after a short shift
      capture_count = (session == 0) ? 3 : $urandom_range(3, 1);
      for (int k = 0; k < capture_count; k++) begin
        capture(CONTROLLERS'($urandom_range(3)), $urandom_range(4, 1), draw_ns(0, 4000),
                $urandom_range(1), (k == capture_count - 1) && (exit_condition != HELD_EN_HIGH));
      end

      exit_test(exit_condition);
      run_functional(draw_ns(20000, 150000), $urandom_range(1));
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

    // Summary
    for (int direction = 0; direction < 2; direction++) begin
      for (int condition = 0; condition < 3; condition++) begin
        $display("%s with %s: %0d", direction ? "exits" : "entries", CONDITION_NAME[condition], changes[direction][condition]);
      end
    end
    $display("PLL clock held inside a change: %0d times", pll_stops);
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
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "clock controller checks failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #500us;
    $display("BENCH FAIL: watchdog at %.0f ns", $realtime);
    $fatal(1, "clock controller bench did not finish");
  end

endmodule
