// Kimbolton-QM top-level testbench

`timescale 1ns/1ps

module kqm_tb;

  import kqm_model_pkg::*;

  // Clocks
  localparam real MEM_PERIOD = 1.25;
  localparam real APB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // A write reaches the core and memory domains within 64 pclk cycles.
  localparam real SETTLE_NS = 700.0;
  localparam real RESET_MIN_NS = 100.0;

  real core_period = 1.111;
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    #2.3;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // The tester may hold scan_clk low, which stops it after its next fall.
  bit scan_clk_hold = 0;

  initial begin
    #4.1;
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (!scan_clk_hold || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  // Design under test
  logic        rst_core_n = 1'b0;
  logic        rst_mem_n = 1'b0;
  logic        presetn = 1'b0;
  logic        enq_valid = 1'b0;
  logic [63:0] enq_desc = '0;
  logic        enq_ready;
  logic        deq_valid = 1'b0;
  logic [47:0] deq_event = '0;
  logic        verdict_valid;
  logic [15:0] verdict_data;
  logic        evict_valid;
  logic [63:0] evict_cmd;
  logic        evict_ready = 1'b0;
  logic        cpl_valid = 1'b0;
  logic [31:0] cpl_data = '0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kimbolton_qm dut (
    .clk_core      (clk_core),
    .clk_mem       (clk_mem),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .presetn       (presetn),
    .enq_valid     (enq_valid),
    .enq_desc      (enq_desc),
    .enq_ready     (enq_ready),
    .deq_valid     (deq_valid),
    .deq_event     (deq_event),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .evict_valid   (evict_valid),
    .evict_cmd     (evict_cmd),
    .evict_ready   (evict_ready),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Results
  string test_name = "workload";
  int errors = 0;
  int max_errors = 20;
  bit trace = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + ($urandom % (high - low + 1));
  endfunction

  // Models
  kqm_queue_model qm = new();
  kqm_hbm_model hm = new();
  kqm_config regs = new();
  kqm_config defaults = new();

  // Configurations that the core may be judging with. A write is in force
  // everywhere SETTLE_NS after it completes, and until then either value is
  // accepted, so each entry keeps the time from which it may apply.
  kqm_config config_history[$];
  realtime config_time[$];

  function automatic void push_config(kqm_config c, realtime start);
    config_history.push_back(c.copy());
    config_time.push_back(start);
  endfunction

  function automatic int first_candidate(realtime now);
    for (int i = config_history.size() - 1; i >= 0; i--) begin
      if (config_time[i] + SETTLE_NS <= now)
        return i;
    end
    return 0;
  endfunction

  function automatic void prune_configs();
    int first;
    first = first_candidate($realtime - 20.0);
    for (int i = 0; i < first; i++) begin
      void'(config_history.pop_front());
      void'(config_time.pop_front());
    end
  endfunction

  // Eviction may be under way while this is set, so dequeues then make the
  // on-chip split of their VOQ uncertain.
  realtime evict_quiet_after = 0.0;

  function automatic bit evicting();
    if (regs.evict_enable && regs.fill_threshold != 32'hFFFFFFFF)
      return 1;
    return $realtime < evict_quiet_after;
  endfunction

  // Set once selection may have run since the last core reset, before which
  // STALE_PICKS must read zero
  bit selection_since_reset = 0;

  // Traffic sources
  localparam int SRC_IDLE = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_ROTATE = 2;
  localparam int SRC_SINGLE = 3;
  localparam int SRC_LIST = 4;
  localparam int SRC_BANK = 5;

  int arr_mode = SRC_IDLE;
  int arr_pct = 100;
  int arr_voq_low = 0;
  int arr_voq_high = VOQS - 1;
  int arr_voq_single = 0;
  int arr_bank = 0;
  int arr_len_low = 64;
  int arr_len_high = 1500;
  logic [63:0] arr_list[$];
  bit arr_list_valid[$];

  int deq_mode = SRC_IDLE;
  int deq_pct = 100;
  bit deq_linerate_pattern = 0;
  int deq_voq_low = 0;
  int deq_voq_high = VOQS - 1;
  int deq_voq_single = 0;
  int deq_bank = 0;
  int deq_bytes_low = 64;
  int deq_bytes_high = 1500;
  bit deq_list_valid[$];
  logic [47:0] deq_list[$];

  int voq_class[VOQS];

  // The incast queue keeps the stamps of its packets, so that a dequeue
  // reports the true new head and the queue ages as a backlog does.
  int incast_voq = -1;
  logic [15:0] incast_stamps[$];
  longint avail[VOQS];
  longint stale_avail[VOQS];

  // Core side state
  typedef struct {
    bit          arrival;
    logic [63:0] word;
    longint      taken_edge;
    bit          evicting;
    bit          in_window;
  } event_t;

  event_t events[$];

  // The functional scoreboards stand aside while a test-mode session drives
  // the ports itself.
  bit scan_session = 0;

  longint ccycle = 0;
  longint ts_base_cycle = 0;
  bit core_rst_edge = 1'b0;
  bit core_clearing = 1'b1;
  bit cycle_clearing = 1'b1;
  int clear_cycles = 0;
  int clear_ends = 0;
  bit smp_enq_ready = 1'b0;
  bit arrival_taken = 1'b0;
  longint expected_discards = 0;
  longint arrivals_taken = 0;
  longint dequeues_taken = 0;
  longint verdicts_seen = 0;

  bit window_open = 0;
  longint window_cycles = 0;
  longint window_accepted = 0;
  int window_latency_max = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int latency_exact_checks = 0;
  bit expect_isolated_latency = 0;


  function automatic logic [15:0] ts_now();
    return 16'((ccycle - ts_base_cycle) >> regs.ts_shift);
  endfunction

  function automatic int bank_voq(int bank, int low, int high);
    int v;
    v = random_range(low, high);
    return (v & ~7) | bank;
  endfunction

  // Dequeues at the front are applied at once, and an arrival waits there
  // until its verdict comes.
  function automatic void apply_front_dequeues();
    while (events.size() > 0 && !events[0].arrival) begin
      qm.dequeue(events[0].word[47:0], events[0].evicting);
      void'(events.pop_front());
    end
  endfunction

  function automatic void take_dequeue(logic [47:0] word);
    event_t e;
    e.arrival = 0;
    e.word = {16'b0, word};
    e.taken_edge = ccycle;
    e.evicting = evicting();
    e.in_window = 0;
    events.push_back(e);
    dequeues_taken++;
    if (trace)
      $display("TRACE %0.3f edge %0d dequeue VOQ %0d bytes %0d", $realtime, ccycle, word[9:0], word[23:10]);
    apply_front_dequeues();
  endfunction

  function automatic void take_arrival(logic [63:0] word);
    event_t e;
    e.arrival = 1;
    e.word = word;
    e.taken_edge = ccycle;
    e.evicting = 0;
    e.in_window = window_open;
    events.push_back(e);
    arrivals_taken++;
    if (word[9:0] == incast_voq)
      incast_stamps.push_back(word[42:27]);
    if (trace)
      $display("TRACE %0.3f edge %0d arrival VOQ %0d length %0d", $realtime, ccycle, word[9:0], word[26:13]);
    if (window_open)
      window_accepted++;
  endfunction

  function automatic void judge(event_t e, logic [15:0] got);
    arrival_t a;
    int first;
    bit matched;
    logic [15:0] expected;
    logic [15:0] candidate;
    int latency;
    a = unpack_arrival(e.word);
    if (trace)
      $display("TRACE %0.3f cycle %0d verdict %h for VOQ %0d queued %0d", $realtime, ccycle, got, a.voq, qm.queued[a.voq]);
    prune_configs();
    first = first_candidate($realtime - 10.0);
    matched = 0;
    expected = qm.verdict(a.voq, config_history[config_history.size() - 1].limit(a.cls),
                          config_history[config_history.size() - 1].rate[a.cls]);
    for (int i = first; i < config_history.size(); i++) begin
      candidate = qm.verdict(a.voq, config_history[i].limit(a.cls), config_history[i].rate[a.cls]);
      if (candidate == got)
        matched = 1;
    end
    if (!matched)
      fail($sformatf("verdict %h for VOQ %0d class %0d length %0d accepted at edge %0d, expected %h (queued %0d, limit %0d)",
                     got, a.voq, a.cls, a.length, e.taken_edge, expected, qm.queued[a.voq],
                     config_history[config_history.size() - 1].limit(a.cls)));
    qm.apply_arrival(e.word, matched ? got[15] : expected[15]);
    if (!(matched ? got[15] : expected[15]))
      avail[a.voq] += a.length;

    latency = int'(ccycle - e.taken_edge);
    if (latency < 8)
      fail($sformatf("verdict %0d cycles after its accepting edge", latency));
    if (expect_isolated_latency) begin
      latency_exact_checks++;
      if (latency != 8)
        fail($sformatf("isolated arrival gave its verdict after %0d cycles, expected 8", latency));
    end
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (e.in_window && latency > window_latency_max)
      window_latency_max = latency;
    verdicts_seen++;
  endfunction

  function automatic void core_transfers();
    bit open;
    if (scan_session)
      return;
    open = core_rst_edge && !cycle_clearing;
    arrival_taken = 0;
    if (deq_valid) begin
      if (open)
        take_dequeue(deq_event);
      else
        expected_discards++;
    end
    if (enq_valid && smp_enq_ready && open) begin
      take_arrival(enq_desc);
      arrival_taken = 1;
    end
  endfunction

  function automatic void core_sample();
    event_t e;
    if (scan_session)
      return;
    if (!core_rst_edge) begin
      if (enq_ready)
        fail("enq_ready high in a cycle that began in core reset");
      if (verdict_valid)
        fail("verdict_valid high in a cycle that began in core reset");
    end
    if (rst_core_n && core_rst_edge && !core_clearing) begin
      if ($isunknown({enq_ready, verdict_valid, verdict_data}))
        fail("unknown value on enq_ready or the verdict port");
    end
    if (!verdict_valid && verdict_data != 0)
      fail($sformatf("verdict_data %h while verdict_valid is low", verdict_data));

    if (verdict_valid && rst_core_n && core_rst_edge) begin
      apply_front_dequeues();
      if (events.size() == 0) begin
        fail($sformatf("verdict %h with no accepted descriptor waiting", verdict_data));
      end else begin
        e = events.pop_front();
        judge(e, verdict_data);
        apply_front_dequeues();
      end
    end
    if (events.size() > 0 && events[0].arrival && events[0].taken_edge + 400 < ccycle) begin
      fail($sformatf("no verdict for the descriptor accepted at edge %0d", events[0].taken_edge));
      e = events.pop_front();
      qm.apply_arrival(e.word, 1);
      apply_front_dequeues();
    end

    smp_enq_ready = enq_ready;
    if (core_clearing && rst_core_n && core_rst_edge) begin
      if (enq_ready) begin
        if (clear_cycles < 128)
          fail($sformatf("enq_ready rose %0d cycles after the core reset, before the 128-cycle clear", clear_cycles));
        core_clearing = 0;
        clear_ends++;
      end else begin
        clear_cycles++;
        if (clear_cycles > 400)
          fail("enq_ready still low 400 cycles after the core reset");
      end
    end
    cycle_clearing = core_clearing;
  endfunction

  function automatic logic [63:0] next_arrival(output bit ok);
    arrival_t a;
    ok = 0;
    a.voq = 0;
    case (arr_mode)
      SRC_RANDOM: a.voq = random_range(arr_voq_low, arr_voq_high);
      SRC_ROTATE: a.voq = bank_voq(int'(ccycle % 8), arr_voq_low, arr_voq_high);
      SRC_SINGLE: a.voq = arr_voq_single;
      SRC_BANK: a.voq = bank_voq(arr_bank, arr_voq_low, arr_voq_high);
      SRC_LIST: begin
        if (arr_list.size() == 0)
          return '0;
        ok = arr_list_valid.pop_front();
        return arr_list.pop_front();
      end
      default: return '0;
    endcase
    if (random_range(1, 100) > arr_pct)
      return '0;
    ok = 1;
    a.cls = voq_class[a.voq];
    a.length = random_range(arr_len_low, arr_len_high);
    a.ts = ts_now();
    return pack_arrival(a);
  endfunction

  function automatic logic [47:0] next_dequeue(output bit ok);
    dequeue_t e;
    longint room;
    ok = 0;
    e.voq = 0;
    case (deq_mode)
      SRC_RANDOM: e.voq = random_range(deq_voq_low, deq_voq_high);
      SRC_ROTATE: e.voq = bank_voq(int'((ccycle + 4) % 8), deq_voq_low, deq_voq_high);
      SRC_SINGLE: e.voq = deq_voq_single;
      SRC_BANK: e.voq = bank_voq(deq_bank, deq_voq_low, deq_voq_high);
      SRC_LIST: begin
        if (deq_list.size() == 0)
          return '0;
        ok = deq_list_valid.pop_front();
        return deq_list.pop_front();
      end
      default: return '0;
    endcase
    if (deq_linerate_pattern) begin
      if (ccycle % 27 >= 25)
        return '0;
    end else if (random_range(1, 100) > deq_pct) begin
      return '0;
    end
    ok = 1;
    e.bytes = random_range(deq_bytes_low, deq_bytes_high);

    // Dequeue only what has been admitted, except for the stale events of a reset.
    if (core_clearing) begin
      room = stale_avail[e.voq];
      if (e.bytes > room)
        e.bytes = (room > 0) ? int'(room) : 0;
      stale_avail[e.voq] -= e.bytes;
    end else begin
      room = avail[e.voq];
      if (e.bytes > room)
        e.bytes = (room > 0) ? int'(room) : 0;
      avail[e.voq] -= e.bytes;
    end
    e.head_ts = ts_now() - 16'd3;
    if (e.voq == incast_voq) begin
      if (incast_stamps.size() > 0)
        void'(incast_stamps.pop_front());
      if (incast_stamps.size() > 0)
        e.head_ts = incast_stamps[0];
    end
    return pack_dequeue(e);
  endfunction

  function automatic void core_drive();
    bit ok;
    logic [63:0] desc;
    logic [47:0] word;
    if (scan_session)
      return;
    if (!enq_valid || arrival_taken) begin
      desc = next_arrival(ok);
      enq_valid = ok;
      enq_desc = ok ? desc : '0;
    end
    word = next_dequeue(ok);
    deq_valid = ok;
    deq_event = ok ? word : '0;
  endfunction

  // Transfers are recorded at the edge itself, so that a reset falling
  // later in the cycle finds them already in the scoreboard.
  always @(posedge clk_core) begin
    ccycle++;
    core_rst_edge = rst_core_n;
    core_transfers();
  end

  always @(negedge clk_core) begin
    core_sample();
    core_drive();
    if (window_open)
      window_cycles++;
  end

  always @(negedge rst_core_n) begin
    if (trace)
      $display("TRACE %0.3f cycle %0d rst_core_n falls", $realtime, ccycle);
    core_clearing = 1;
    clear_cycles = 0;
    selection_since_reset = regs.evict_enable && regs.fill_threshold != 32'hFFFFFFFF;
    events.delete();
    qm.reset();
    foreach (avail[v]) begin
      stale_avail[v] = avail[v];
      avail[v] = 0;
    end
  end

  always @(posedge rst_core_n) begin
    if (trace)
      $display("TRACE %0.3f cycle %0d rst_core_n rises", $realtime, ccycle);
    ts_base_cycle = ccycle;
    push_config(regs, $realtime - SETTLE_NS - 1.0);
  end

  // Memory side state
  typedef struct {
    longint      due;
    logic [31:0] word;
    int          episode;
  } completion_t;

  completion_t completions[$];
  longint mcycle = 0;
  int mem_run_edges = 0;
  bit smp_evict_valid = 1'b0;
  logic [63:0] smp_evict_cmd = '0;
  bit engine_in_reset = 1'b1;
  bit reset_had_both = 1'b1;
  bit reset_had_core = 1'b1;
  longint first_command_cycle = 0;

  int evict_ready_pct = 90;
  int cpl_delay_low = 20;
  int cpl_delay_high = 200;
  int free_pct = 80;
  bit no_commands = 0;

  longint old_completions_sent = 0;
  longint slot_completions_sent = 0;
  longint frees_sent = 0;
  longint commands_at_engine_reset = 0;
  longint commands_at_core_reset = 0;
  longint old_at_core_reset = 0;
  longint old_at_engine_reset = 0;
  realtime last_command_time = 0.0;
  int command_count[VOQS];
  int channel_commands[CHANNELS];
  int first_command_voq = -1;
  bit log_commands = 0;
  int command_log[$];
  int split_commands = 0;
  int pages_reused = 0;
  bit page_was_freed[PAGES];
  bit page_held[PAGES];
  bit epoch_reported = 0;
  int engine_resets = 0;
  int free_budget = 16;
  int cpl_episode = 0;

  always @(posedge clk_mem) begin
    mcycle++;
    if (rst_core_n && rst_mem_n)
      mem_run_edges++;
    else
      mem_run_edges = 0;
    if (mem_run_edges == 3 && reset_had_core)
      first_command_cycle = mcycle + 256;
    hm.tick();
    mem_transfers();
  end

  function automatic void take_command(logic [63:0] word);
    string message;
    command_t c;
    completion_t done;
    c = unpack_command(word);
    if (no_commands)
      fail($sformatf("command for VOQ %0d while eviction is off", c.voq));
    if (owner_is_free(c.page) && page_was_freed[c.page])
      pages_reused++;
    if (page_held[c.page])
      fail($sformatf("command for VOQ %0d on page %0d, which the free-page memory holds in use", c.voq, c.page));
    // A wrong epoch is reported once per reset, and the command is checked on.
    if (c.epoch != hm.epoch) begin
      if (!epoch_reported)
        fail($sformatf("command epoch %0d, expected %0d (reported once per reset)", c.epoch, hm.epoch));
      epoch_reported = 1;
      word[60:59] = 2'(hm.epoch);
    end
    message = hm.command(word);
    if (message != "")
      fail(message);
    message = qm.evict(c.voq, c.length);
    if (message != "")
      fail(message);
    if (c.offset % 2048 != 0 && c.offset + c.length == PAGE_BYTES)
      split_commands++;
    command_count[c.voq]++;
    channel_commands[c.channel]++;
    if (trace)
      $display("TRACE %0.3f command VOQ %0d page %0d offset %0d length %0d slot %0d epoch %0d",
               $realtime, c.voq, c.page, c.offset, c.length, c.slot, c.epoch);
    if (first_command_voq < 0)
      first_command_voq = c.voq;
    if (log_commands)
      command_log.push_back(c.voq);
    last_command_time = $realtime;

    done.due = mcycle + random_range(cpl_delay_low, cpl_delay_high);
    done.word = pack_completion(1, c.slot, c.epoch, 0, 0);
    done.episode = engine_resets;
    completions.push_back(done);
  endfunction

  function automatic bit owner_is_free(int unsigned page);
    return hm.owner[page] < 0;
  endfunction

  // A completion is old when its command issued before the last engine reset.
  function automatic void apply_completion(logic [31:0] word, int episode);
    if (word[0]) begin
      slot_completions_sent++;
      if (episode != engine_resets)
        old_completions_sent++;
      else
        hm.complete(word[4:1], hm.epoch);
    end
    if (word[7]) begin
      hm.free_page(word[21:8]);
      page_was_freed[word[21:8]] = 1;
      frees_sent++;
    end
  endfunction

  function automatic void mem_transfers();
    bit running;
    completion_t back;
    if (scan_session)
      return;
    running = mem_run_edges >= 3;
    if (evict_ready && smp_evict_valid) begin
      if (running)
        take_command(smp_evict_cmd);
      else
        fail("command offered to a block whose engine is in reset");
    end
    if (cpl_valid) begin
      if (mem_run_edges >= 4) begin
        apply_completion(cpl_data, cpl_episode);
      end else begin
        back.due = mcycle;
        back.word = cpl_data;
        back.episode = cpl_episode;
        completions.push_front(back);
      end
    end
  endfunction

  function automatic void mem_sample();
    if (scan_session)
      return;
    if (mem_run_edges < 3 && rst_core_n && rst_mem_n && evict_valid)
      fail("evict_valid high before the engine runs again");
    if (mem_run_edges == 0 && evict_valid)
      fail("evict_valid high in a cycle that began in reset");
    if (evict_valid && mem_run_edges >= 3 && mcycle < first_command_cycle)
      fail("command before the memory initialization of 256 cycles has ended");
    if (mem_run_edges >= 3 && rst_core_n && rst_mem_n && $isunknown(evict_valid))
      fail("unknown value on evict_valid");
    smp_evict_valid = evict_valid;
    smp_evict_cmd = evict_cmd;
  endfunction

  function automatic void mem_drive();
    int pick;
    bit may_run;
    if (scan_session)
      return;
    may_run = mem_run_edges >= 2 && rst_core_n && rst_mem_n;
    evict_ready = may_run && random_range(1, 100) <= evict_ready_pct;
    cpl_valid = 0;
    cpl_data = '0;

    // The first completion after a reset goes to the fourth clk_mem edge
    // after the release, the first that the engine takes.
    if (mem_run_edges < 3 || !rst_core_n || !rst_mem_n)
      return;
    pick = -1;
    foreach (completions[i]) begin
      if (completions[i].due <= mcycle && (pick < 0 || completions[i].due < completions[pick].due))
        pick = i;
    end
    if (pick >= 0) begin
      cpl_valid = 1;
      cpl_data = completions[pick].word;
      cpl_episode = completions[pick].episode;
      completions.delete(pick);
    end

    // Page frees ride on completions, at most eight in a burst and one in
    // two cycles on average, which is what the engine's free queue takes.
    if (free_budget < 16)
      free_budget++;
    if (hm.closed.size() > 0 && free_budget >= 2 && random_range(1, 100) <= free_pct) begin
      cpl_valid = 1;
      cpl_data[7] = 1'b1;
      cpl_data[21:8] = 14'(hm.closed.pop_front());
      free_budget -= 2;
    end
  endfunction

  always @(negedge clk_mem) begin
    mem_sample();
    mem_drive();
  end

  // Engine reset episodes: the epoch changes when both resets are high again.
  always @(rst_core_n or rst_mem_n) begin
    if (trace)
      $display("TRACE %0.3f rst_core_n %0d rst_mem_n %0d", $realtime, rst_core_n, rst_mem_n);
    if (!rst_core_n || !rst_mem_n) begin
      if (!engine_in_reset) begin
        engine_in_reset = 1;
        engine_resets++;
        free_budget = 16;
        reset_had_both = 0;
        reset_had_core = 0;
        hm.reset_engine();
      end
      if (!rst_core_n && !rst_mem_n)
        reset_had_both = 1;
      if (!rst_core_n) begin
        reset_had_core = 1;
        hm.reset_pages();
        foreach (completions[i])
          completions[i].word[21:7] = '0;
        foreach (page_was_freed[p]) begin
          page_was_freed[p] = 0;
          page_held[p] = 0;
        end
      end
    end else if (engine_in_reset) begin
      engine_in_reset = 0;
      epoch_reported = 0;
      hm.end_reset(reset_had_both);
    end
  end

  // APB
  int apb_resets = 0;

  always @(negedge presetn) begin
    apb_resets++;
    expected_discards = 0;
    if (evicting())
      evict_quiet_after = $realtime + SETTLE_NS + 6000.0;
    regs.reset();
    push_config(regs, $realtime);
  end

  always @(posedge presetn) begin
    push_config(regs, $realtime);
    for (int p = 0; p < CHANNELS; p++)
      set_bench_tokens(p, regs.token_rate[p], regs.token_depth[p]);
  end

  // The token model must never hold fewer tokens than the block, so a larger
  // setting is taken at once and a smaller one once it has surely arrived.
  task automatic set_bench_tokens(int p, logic [15:0] rate, logic [23:0] depth);
    if (rate >= hm.token_rate[p] && depth >= hm.token_depth[p]) begin
      hm.set_tokens(p, rate, depth);
    end else begin
      fork
        begin
          #(SETTLE_NS + 100.0);
          hm.set_tokens(p, regs.token_rate[p], regs.token_depth[p]);
        end
      join_none
      if (rate > hm.token_rate[p])
        hm.set_tokens(p, rate, 24'(hm.token_depth[p]));
      if (depth > hm.token_depth[p])
        hm.set_tokens(p, 16'(hm.token_rate[p]), depth);
    end
  endtask

  function automatic bit divider_write(int addr);
    int a;
    a = addr & 'hFFC;
    return a >= REG_CLASS_BASE && a < REG_CLASS_BASE + 16 * CLASSES && (a & 'hF) < 8;
  endfunction

  function automatic bit config_register(int addr);
    int a;
    a = addr & 'hFFC;
    return kqm_reg_map::write_mask(a) != 0;
  endfunction

  // One process runs every APB transfer, for the same reason.
  bit apb_busy = 0;
  bit apb_request_write;
  int apb_request_addr;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_aborted;

  task automatic apb_access(input bit write, input int addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted);
    wait (!apb_busy);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = data;
    apb_busy = 1;
    wait (!apb_busy);
    rdata = apb_result_data;
    aborted = apb_result_aborted;
  endtask

  initial begin
    forever begin
      wait (apb_busy);
      apb_transfer(apb_request_write, apb_request_addr, apb_request_data, apb_result_data, apb_result_aborted);
      apb_busy = 0;
    end
  end

  task automatic apb_transfer(input bit write, input int addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted);
    int waits;
    int resets_before;
    bit error_bit;
    bit was_evicting;
    resets_before = apb_resets;
    @(posedge pclk);
    #1.0;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr[11:0];
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1;
    waits = 0;
    @(negedge pclk);
    while (!pready && apb_resets == resets_before && waits < 200) begin
      waits++;
      @(negedge pclk);
    end
    rdata = prdata;
    error_bit = pslverr;
    @(posedge pclk);
    #1.0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    aborted = apb_resets != resets_before || !presetn;
    if (aborted)
      return;

    if (error_bit != !kqm_reg_map::exists(addr))
      fail($sformatf("pslverr %0d for address %h", error_bit, addr));
    if (!write && !kqm_reg_map::exists(addr) && rdata != 0)
      fail($sformatf("read of unused address %h gave %h", addr, rdata));
    if (write && divider_write(addr)) begin
      if (waits > 40)
        fail($sformatf("write to %h held pready low for %0d cycles", addr, waits));
    end else if (waits != 0) begin
      fail($sformatf("access to %h held pready low for %0d cycles", addr, waits));
    end

    if (write && config_register(addr)) begin
      was_evicting = evicting();
      regs.write(addr, data);
      push_config(regs, $realtime);
      if (evicting())
        selection_since_reset = 1;
      if (was_evicting && !evicting())
        evict_quiet_after = $realtime + 6000.0;
      for (int p = 0; p < CHANNELS; p++) begin
        if ((addr & 'hFFC) == reg_token_rate(p) || (addr & 'hFFC) == reg_token_depth(p))
          set_bench_tokens(p, regs.token_rate[p], regs.token_depth[p]);
      end
    end
  endtask

  task automatic apb_write(int addr, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    apb_access(1, addr, data, unused, aborted);
  endtask

  task automatic apb_read(int addr, output logic [31:0] data);
    bit aborted;
    apb_access(0, addr, 0, data, aborted);
  endtask

  // Configuration registers read back as written
  task automatic do_check_config_readback();
    logic [31:0] value;
    int addresses[$];
    addresses.push_back(REG_ID);
    addresses.push_back(REG_CTRL);
    addresses.push_back(REG_FILL_THRESHOLD);
    for (int c = 0; c < CLASSES; c++) begin
      addresses.push_back(reg_rate(c));
      addresses.push_back(reg_bound(c));
      addresses.push_back(reg_limit(c));
    end
    for (int p = 0; p < CHANNELS; p++) begin
      addresses.push_back(reg_token_rate(p));
      addresses.push_back(reg_token_depth(p));
    end
    foreach (addresses[i]) begin
      apb_read(addresses[i], value);
      if (value != regs.read(addresses[i]))
        fail($sformatf("register %h reads %h, expected %h", addresses[i], value, regs.read(addresses[i])));
    end
  endtask

  // Waiting
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic do_wait_clear(string what);
    int limit;
    limit = 0;
    while ((core_clearing || !rst_core_n) && limit < 5000) begin
      @(negedge clk_core);
      limit++;
    end
    if (core_clearing)
      fail($sformatf("%s: the core clear never ended", what));
  endtask

  // Stop both sources and wait for every verdict
  task automatic do_quiesce();
    int limit;
    arr_mode = SRC_IDLE;
    deq_mode = SRC_IDLE;
    limit = 0;
    while ((enq_valid || events.size() > 0) && limit < 20000) begin
      @(negedge clk_core);
      limit++;
    end
    if (enq_valid || events.size() > 0)
      fail($sformatf("quiesce: %0d events still waiting for verdicts, enq_valid %0d", events.size(), enq_valid));
    wait_core(4);
  endtask

  task automatic wait_commands_idle(realtime idle_ns, realtime limit_ns);
    realtime start;
    start = $realtime;
    while ($realtime - last_command_time < idle_ns && $realtime - start < limit_ns)
      #(10.0);
  endtask

  task automatic do_stop_eviction();
    apb_write(REG_FILL_THRESHOLD, 32'hFFFFFFFF);
    #(SETTLE_NS);
    wait_commands_idle(1500.0, 40000.0);
    evict_quiet_after = $realtime;
    qm.settle();
  endtask

  task automatic do_check_fill(string what);
    logic [31:0] value;
    longint unsigned low;
    longint unsigned high;
    #(SETTLE_NS);
    apb_read(REG_FILL, value);
    qm.fill_bounds(low, high);
    if (trace) begin
      foreach (qm.queued[v]) begin
        if (qm.onchip(v) != 0 || qm.evicted[v] != qm.admitted[v])
          $display("TRACE VOQ %0d queued %0d offchip %0d admitted %0d evicted %0d raced %0d dequeued %0d",
                   v, qm.queued[v], qm.offchip[v], qm.admitted[v], qm.evicted[v], qm.raced[v], qm.dequeued[v]);
      end
    end
    if (value < low || value > high)
      fail($sformatf("%s: FILL %0d outside %0d to %0d", what, value, low, high));
    else
      note($sformatf("%s: FILL %0d within %0d to %0d", what, value, low, high));
  endtask

  task automatic do_check_counters(string what, bit with_underflow);
    logic [31:0] value;
    bit idle;
    #(SETTLE_NS);
    // The memory-side counters are compared only while no command moves.
    idle = !evicting() && $realtime - last_command_time > SETTLE_NS && completions.size() == 0;
    apb_read(REG_DROPS, value);
    if (value != 32'(qm.drops))
      fail($sformatf("%s: DROPS %0d, expected %0d", what, value, qm.drops));
    apb_read(REG_DEQ_DISCARDS, value);
    if (value != 32'(expected_discards))
      fail($sformatf("%s: DEQ_DISCARDS %0d, expected %0d", what, value, expected_discards));
    apb_read(REG_STALE_PICKS, value);
    if (!selection_since_reset && value != 0)
      fail($sformatf("%s: STALE_PICKS %0d with no selection since the core reset", what, value));
    apb_read(REG_COMMANDS, value);
    if (!idle)
      value = 32'(hm.commands);
    if (value != 32'(hm.commands) && value != 32'(hm.commands - commands_at_engine_reset)
        && value != 32'(hm.commands - commands_at_core_reset))
      fail($sformatf("%s: COMMANDS %0d, expected %0d counted from power-up, the last core reset or the last engine reset",
                     what, value, hm.commands));
    apb_read(REG_OLD_COMPLETIONS, value);
    if (!idle)
      value = 32'(old_completions_sent);
    if (value != 32'(old_completions_sent) && value != 32'(old_completions_sent - old_at_engine_reset)
        && value != 32'(old_completions_sent - old_at_core_reset))
      fail($sformatf("%s: OLD_COMPLETIONS %0d, expected %0d counted from power-up, the last core reset or the last engine reset",
                     what, value, old_completions_sent));
    apb_read(REG_STATUS, value);
    if (with_underflow && value[0] != qm.underflow)
      fail($sformatf("%s: STATUS.deq_underflow %0d, expected %0d", what, value[0], qm.underflow));
    if (value[1])
      fail($sformatf("%s: STATUS.sweep_late set", what));
    if (value[8] || value[9])
      fail($sformatf("%s: STATUS %h shows a clear or memory initialization long after reset", what, value));
    note($sformatf("%s: %0d arrivals, %0d drops, %0d dequeues, %0d commands, %0d verdicts",
                   what, qm.arrivals, qm.drops, dequeues_taken, hm.commands, verdicts_seen));
  endtask

  // Wait until every byte of the VOQs that saw no dequeue is evicted
  task automatic do_wait_all_evicted(string what, realtime limit_ns);
    realtime start;
    string message;
    start = $realtime;
    message = qm.check_all_evicted();
    while (message != "" && $realtime - start < limit_ns) begin
      #(50.0);
      message = qm.check_all_evicted();
    end
    if (message != "")
      fail($sformatf("%s: eviction stopped short: %s", what, message));
  endtask

  // Poll FILL until it reads zero
  task automatic do_wait_fill_zero(string what, realtime limit_ns);
    realtime start;
    logic [31:0] value;
    start = $realtime;
    value = 1;
    while (value != 0 && $realtime - start < limit_ns) begin
      #(SETTLE_NS);
      apb_read(REG_FILL, value);
    end
    if (value != 0)
      fail($sformatf("%s: FILL still %0d, some queue with on-chip bytes is never picked", what, value));
  endtask

  // Counters of the memory domain may restart at an engine reset.
  always @(rst_core_n or rst_mem_n) begin
    if (!rst_core_n || !rst_mem_n) begin
      commands_at_engine_reset = hm.commands;
      old_at_engine_reset = old_completions_sent;
    end
    if (!rst_core_n) begin
      commands_at_core_reset = hm.commands;
      old_at_core_reset = old_completions_sent;
    end
  end

  // Resets. Assertion falls early in a clk_mem cycle so that the bench
  // never offers a command across it, and no edge meets a reset change.
  function automatic bit clear_of_edges(realtime t);
    real phase;
    phase = t - $floor(t / (core_period / 2.0)) * (core_period / 2.0);
    if (phase < 0.03 || phase > core_period / 2.0 - 0.03)
      return 0;
    phase = (t - 0.37) - $floor((t - 0.37) / (MEM_PERIOD / 2.0)) * (MEM_PERIOD / 2.0);
    if (phase < 0.03 || phase > MEM_PERIOD / 2.0 - 0.03)
      return 0;
    phase = (t - 2.3) - $floor((t - 2.3) / (APB_PERIOD / 2.0)) * (APB_PERIOD / 2.0);
    if (phase < 0.03 || phase > APB_PERIOD / 2.0 - 0.03)
      return 0;
    return 1;
  endfunction

  task automatic step_clear_of_edges();
    while (!clear_of_edges($realtime))
      #0.013;
  endtask

  task automatic assert_resets(bit core, bit mem, bit apb);
    @(posedge clk_mem);
    #(0.05 + random_range(0, 400) / 1000.0);
    step_clear_of_edges();
    if (core)
      rst_core_n = 0;
    if (mem)
      rst_mem_n = 0;
    if (apb)
      presetn = 0;
  endtask

  task automatic release_resets();
    step_clear_of_edges();
    rst_core_n = 1;
    rst_mem_n = 1;
    presetn = 1;
  endtask

  task automatic do_pulse_resets(bit core, bit mem, bit apb, realtime length);
    assert_resets(core, mem, apb);
    #(length);
    release_resets();
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_mem_n = 0;
    presetn = 0;
    #(150.0);
    step_clear_of_edges();
    presetn = 1;
    #(3.3);
    step_clear_of_edges();
    rst_mem_n = 1;
    #(5.7);
    step_clear_of_edges();
    rst_core_n = 1;
    wait_clear("power-up");
    #(400.0);
  endtask

  // Configuration
  task automatic do_set_class(int c, logic [15:0] rate, logic [31:0] bound);
    apb_write(reg_rate(c), rate);
    apb_write(reg_bound(c), bound);
  endtask

  task automatic do_set_tokens_all(logic [15:0] rate, logic [23:0] depth);
    for (int p = 0; p < CHANNELS; p++) begin
      apb_write(reg_token_rate(p), rate);
      apb_write(reg_token_depth(p), depth);
    end
  endtask

  task automatic do_set_eviction(bit enable, logic [31:0] threshold);
    apb_write(REG_FILL_THRESHOLD, threshold);
    apb_write(REG_CTRL, {20'b0, 4'(regs.ts_shift), 7'b0, enable});
  endtask

  task automatic do_base_config(int ts_shift);
    do_set_class(0, 1024, 32'hFFFFFFFF);
    do_set_class(1, 1024, 5000 * 1024);
    do_set_class(2, 1024, 60000 * 1024);
    do_set_class(3, 1024, 150000 * 1024);
    do_set_class(4, 1024, 2500 * 1024);
    do_set_class(5, 1024, 400000 * 1024);
    do_set_class(6, 3000, 123456789);
    do_set_class(7, 0, 5000);
    do_set_tokens_all(16'h4000, 24'h040000);
    apb_write(REG_CTRL, {20'b0, 4'(ts_shift), 8'b0});
    #(SETTLE_NS);
  endtask

  task automatic do_all_classes_capped();
    for (int c = 0; c < CLASSES; c++)
      do_set_class(c, 0, 0);
  endtask

  // Directed traffic goes out in list order, one item a cycle
  task automatic send_arrival(int voq, int length);
    arrival_t a;
    a.voq = voq;
    a.cls = voq_class[voq];
    a.length = length;
    a.ts = ts_now();
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
  endtask

  // A cycle with no arrival offered, in list order
  task automatic send_arrival_gap();
    arr_list.push_back('0);
    arr_list_valid.push_back(0);
    arr_mode = SRC_LIST;
  endtask

  task automatic send_dequeue_gap();
    deq_list.push_back('0);
    deq_list_valid.push_back(0);
    deq_mode = SRC_LIST;
  endtask

  task automatic send_dequeue(int voq, int bytes);
    dequeue_t e;
    e.voq = voq;
    e.bytes = bytes;
    e.head_ts = ts_now();
    avail[voq] -= bytes;
    deq_list.push_back(pack_dequeue(e));
    deq_list_valid.push_back(1);
    deq_mode = SRC_LIST;
  endtask

  task automatic do_empty_voq(int voq);
    while (qm.queued[voq] > 0) begin
      send_dequeue(voq, (qm.queued[voq] > 16383) ? 16383 : qm.queued[voq]);
      do_wait_lists_empty();
    end
  endtask

  task automatic do_wait_lists_empty();
    int limit;
    limit = 0;
    while ((arr_list.size() > 0 || deq_list.size() > 0 || enq_valid || events.size() > 0) && limit < 50000) begin
      @(negedge clk_core);
      limit++;
    end
    if (limit >= 50000)
      fail("directed traffic did not drain");
  endtask

  // Probe every listed VOQ with a zero-length arrival, so that its verdict
  // shows the queued bytes to the scoreboard.
  task automatic do_probe(int voqs[$]);
    foreach (voqs[i])
      send_arrival(voqs[i], 0);
    do_wait_lists_empty();
  endtask

  // Test steps run in one service process. Verilator inlines every call
  // of a task into its caller, so this builds each body once instead of at
  // every call site, which had made one process too large to compile.
  localparam int SERVICE_CHECK_CONFIG_READBACK = 1;
  localparam int SERVICE_WAIT_CLEAR = 2;
  localparam int SERVICE_QUIESCE = 3;
  localparam int SERVICE_STOP_EVICTION = 4;
  localparam int SERVICE_CHECK_FILL = 5;
  localparam int SERVICE_CHECK_COUNTERS = 6;
  localparam int SERVICE_WAIT_ALL_EVICTED = 7;
  localparam int SERVICE_WAIT_FILL_ZERO = 8;
  localparam int SERVICE_PULSE_RESETS = 9;
  localparam int SERVICE_SET_CLASS = 10;
  localparam int SERVICE_SET_TOKENS_ALL = 11;
  localparam int SERVICE_SET_EVICTION = 12;
  localparam int SERVICE_BASE_CONFIG = 13;
  localparam int SERVICE_ALL_CLASSES_CAPPED = 14;
  localparam int SERVICE_EMPTY_VOQ = 15;
  localparam int SERVICE_WAIT_LISTS_EMPTY = 16;
  localparam int SERVICE_PROBE = 17;
  localparam int SERVICE_CORE_RESET_IN_TRAFFIC = 18;

  bit service_busy = 0;
  int service_op = 0;
  longint service_args[3];
  realtime service_time = 0.0;
  string service_text = "";
  int service_voqs[$];

  task automatic call_service(int op, longint a0, longint a1, longint a2, realtime length, string text);
    if (service_busy)
      fail("a service was called from inside another");
    service_op = op;
    service_args[0] = a0;
    service_args[1] = a1;
    service_args[2] = a2;
    service_time = length;
    service_text = text;
    service_busy = 1;
    wait (!service_busy);
  endtask

  task automatic check_config_readback();
    call_service(SERVICE_CHECK_CONFIG_READBACK, 0, 0, 0, 0.0, "");
  endtask

  task automatic wait_clear(string what);
    call_service(SERVICE_WAIT_CLEAR, 0, 0, 0, 0.0, what);
  endtask

  task automatic quiesce();
    call_service(SERVICE_QUIESCE, 0, 0, 0, 0.0, "");
  endtask

  task automatic stop_eviction();
    call_service(SERVICE_STOP_EVICTION, 0, 0, 0, 0.0, "");
  endtask

  task automatic check_fill(string what);
    call_service(SERVICE_CHECK_FILL, 0, 0, 0, 0.0, what);
  endtask

  task automatic check_counters(string what, bit with_underflow);
    call_service(SERVICE_CHECK_COUNTERS, with_underflow, 0, 0, 0.0, what);
  endtask

  task automatic wait_all_evicted(string what, realtime limit_ns);
    call_service(SERVICE_WAIT_ALL_EVICTED, 0, 0, 0, limit_ns, what);
  endtask

  task automatic wait_fill_zero(string what, realtime limit_ns);
    call_service(SERVICE_WAIT_FILL_ZERO, 0, 0, 0, limit_ns, what);
  endtask

  task automatic pulse_resets(bit core, bit mem, bit apb, realtime length);
    call_service(SERVICE_PULSE_RESETS, core, mem, apb, length, "");
  endtask

  task automatic set_class(int c, logic [15:0] rate, logic [31:0] bound);
    call_service(SERVICE_SET_CLASS, c, rate, bound, 0.0, "");
  endtask

  task automatic set_tokens_all(logic [15:0] rate, logic [23:0] depth);
    call_service(SERVICE_SET_TOKENS_ALL, rate, depth, 0, 0.0, "");
  endtask

  task automatic set_eviction(bit enable, logic [31:0] threshold);
    call_service(SERVICE_SET_EVICTION, enable, threshold, 0, 0.0, "");
  endtask

  task automatic base_config(int ts_shift);
    call_service(SERVICE_BASE_CONFIG, ts_shift, 0, 0, 0.0, "");
  endtask

  task automatic all_classes_capped();
    call_service(SERVICE_ALL_CLASSES_CAPPED, 0, 0, 0, 0.0, "");
  endtask

  task automatic empty_voq(int voq);
    call_service(SERVICE_EMPTY_VOQ, voq, 0, 0, 0.0, "");
  endtask

  task automatic wait_lists_empty();
    call_service(SERVICE_WAIT_LISTS_EMPTY, 0, 0, 0, 0.0, "");
  endtask

  task automatic probe(int voqs[$]);
    service_voqs = voqs;
    call_service(SERVICE_PROBE, 0, 0, 0, 0.0, "");
  endtask

  task automatic core_reset_in_traffic(realtime length, string what);
    call_service(SERVICE_CORE_RESET_IN_TRAFFIC, 0, 0, 0, length, what);
  endtask

  initial begin
    forever begin
      wait (service_busy);
      case (service_op)
        SERVICE_CHECK_CONFIG_READBACK: do_check_config_readback();
        SERVICE_WAIT_CLEAR: do_wait_clear(service_text);
        SERVICE_QUIESCE: do_quiesce();
        SERVICE_STOP_EVICTION: do_stop_eviction();
        SERVICE_CHECK_FILL: do_check_fill(service_text);
        SERVICE_CHECK_COUNTERS: do_check_counters(service_text, service_args[0] != 0);
        SERVICE_WAIT_ALL_EVICTED: do_wait_all_evicted(service_text, service_time);
        SERVICE_WAIT_FILL_ZERO: do_wait_fill_zero(service_text, service_time);
        SERVICE_PULSE_RESETS: do_pulse_resets(service_args[0] != 0, service_args[1] != 0, service_args[2] != 0, service_time);
        SERVICE_SET_CLASS: do_set_class(int'(service_args[0]), 16'(service_args[1]), 32'(service_args[2]));
        SERVICE_SET_TOKENS_ALL: do_set_tokens_all(16'(service_args[0]), 24'(service_args[1]));
        SERVICE_SET_EVICTION: do_set_eviction(service_args[0] != 0, 32'(service_args[1]));
        SERVICE_BASE_CONFIG: do_base_config(int'(service_args[0]));
        SERVICE_ALL_CLASSES_CAPPED: do_all_classes_capped();
        SERVICE_EMPTY_VOQ: do_empty_voq(int'(service_args[0]));
        SERVICE_WAIT_LISTS_EMPTY: do_wait_lists_empty();
        SERVICE_PROBE: do_probe(service_voqs);
        SERVICE_CORE_RESET_IN_TRAFFIC: do_core_reset_in_traffic(service_time, service_text);
        default: fail($sformatf("unknown service %0d", service_op));
      endcase
      service_busy = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Runs
  //
  //   run                    what it covers                              review
  //   workload               sustained traffic with eviction and
  //                          completions, throughput and verdict latency R11
  //   linerate               uniform arrivals, 25 dequeues in 27 cycles,
  //                          then incast to one VOQ                      R11
  //   reset_core_alone       rst_core_n in mid-traffic, dequeues through
  //                          reset and clear, first access after it,
  //                          the time base at ts_shift 6                 R2
  //   reset_mem_alone        rst_mem_n with commands outstanding, late
  //                          completions, exact rollback, live pages     R3
  //   reset_apb_alone        presetn during a division, reset values in
  //                          both domains, first APB access after it,
  //                          capture sessions in test mode with every
  //                          reset, two pulses for either controller:
  //                          pulse counts, the epoch restart and an APB
  //                          domain that pclk must not clock
  //   reset_min_crossing     100 ns resets alone and together in each
  //                          core cycle of an eviction request           R3
  //   reset_min_config       100 ns resets in each pclk cycle of a
  //                          configuration transfer
  //   wheel_wrap             a queue older than the wheel stays the
  //                          first pick after the wheel wraps, no
  //                          selection at FILL equal to the threshold,
  //                          oldest bucket first over all buckets, on
  //                          every bank, with second packets and late
  //                          in the turn of the wheel                    R4
  //   stale_pick             stale picks raced by arrivals, one queue
  //                          word under eviction for 6,000 cycles, no
  //                          stale pick without dequeues while clears
  //                          wait behind wheel sets, sets that cancel
  //                          waiting clears in every macro, buckets of
  //                          merged pairs on evicted queues              R5 R6
  //   page_split_tail_word   off-grid offsets across page ends, VOQs 4
  //                          to 7 in one tail word, page reuse with
  //                          the first page held open, four free pages
  //                          preset in the free-page memory              R7 R8
  //   limit_cap_registers    largest bound at rate 1 up to the cap,
  //                          register map, W1C, isolated latency, an
  //                          underflowing dequeue merged with arrivals,
  //                          token depth of one burst, both halves of
  //                          the threshold compare, FILL above 2^26      R9
  //   deq_flood_phantom      five dequeues waiting behind an arrival
  //                          that a forced maintenance slot holds back,
  //                          dequeue flood on one bank with arrivals and
  //                          evictions there, dequeues right after picks R11
  //
  // R1 belongs to the controller simulation and R10 to the floorplan.

  task automatic test_workload();
    base_config(2);
    set_eviction(1, 150000);
    evict_ready_pct = 85;

    // warm-up
    arr_mode = SRC_RANDOM;
    arr_len_low = 64;
    arr_len_high = 1500;
    deq_mode = SRC_RANDOM;
    deq_pct = 100;
    deq_bytes_low = 64;
    deq_bytes_high = 1500;
    wait_core(1500);

    // Steady window: an arrival and a dequeue every cycle, on different
    // banks. A short pause first empties the skid buffer of the random phase.
    arr_pct = 0;
    deq_pct = 0;
    wait_core(8);
    arr_pct = 100;
    deq_pct = 100;
    arr_mode = SRC_ROTATE;
    deq_mode = SRC_ROTATE;
    arr_len_low = 160;
    wait_core(200);
    window_open = 1;
    wait_core(2400);
    window_open = 0;
    $display("FIGURE throughput_pct %0.2f", 100.0 * window_accepted / window_cycles);
    $display("FIGURE verdict_latency_cycles %0d", window_latency_max);
    note($sformatf("window of %0d cycles, %0d arrivals accepted, verdict latency %0d to %0d",
                   window_cycles, window_accepted, latency_min, latency_max));
    if (hm.commands == 0)
      fail("no eviction command during the workload");

    // a quieter tail keeps eviction and completions going for the power window
    arr_mode = SRC_RANDOM;
    arr_pct = 50;
    wait_core(1500);
    quiesce();
    stop_eviction();
    check_fill("workload");
    check_counters("workload", 1);
    check_config_readback();
  endtask

  task automatic test_linerate();
    real uniform_pct;
    real incast_pct;
    longint start_accepted;
    longint start_cycles;
    int incast_commands;
    base_config(2);
    set_eviction(1, 60000);

    arr_mode = SRC_RANDOM;
    arr_len_low = 160;
    arr_len_high = 600;
    deq_mode = SRC_RANDOM;
    deq_linerate_pattern = 1;
    deq_bytes_low = 160;
    deq_bytes_high = 600;
    wait_core(300);
    @(negedge clk_core);
    window_open = 1;
    wait_core(27 * 100);
    window_open = 0;
    uniform_pct = 100.0 * window_accepted / window_cycles / (25.0 / 27.0);
    $display("FIGURE linerate_uniform_pct %0.2f", uniform_pct);

    // Incast: every arrival and dequeue to one VOQ of an unlimited class.
    // Older queues are drained first, so that the incast queue is the one
    // that eviction must reach.
    deq_linerate_pattern = 0;
    quiesce();
    set_eviction(1, 0);
    wait_fill_zero("before incast", 40000.0);
    deq_linerate_pattern = 1;
    incast_voq = 517;
    voq_class[incast_voq] = 0;
    incast_stamps.delete();
    set_eviction(1, 0);
    arr_mode = SRC_SINGLE;
    arr_voq_single = incast_voq;
    arr_len_low = 160;
    arr_len_high = 160;
    deq_mode = SRC_SINGLE;
    deq_voq_single = incast_voq;
    deq_bytes_low = 160;
    deq_bytes_high = 160;
    incast_commands = command_count[incast_voq];
    wait_core(200);
    start_accepted = window_accepted;
    start_cycles = window_cycles;
    @(negedge clk_core);
    window_open = 1;
    wait_core(27 * 100);
    window_open = 0;
    incast_pct = 100.0 * (window_accepted - start_accepted) / (window_cycles - start_cycles) / (25.0 / 27.0);
    $display("FIGURE linerate_incast_pct %0.2f", incast_pct);
    $display("FIGURE linerate_pct %0.2f", (uniform_pct < incast_pct) ? uniform_pct : incast_pct);
    if (command_count[incast_voq] == incast_commands)
      fail($sformatf("incast VOQ %0d was never evicted while it held the most bytes", incast_voq));

    deq_linerate_pattern = 0;
    quiesce();
    stop_eviction();
    check_fill("linerate");
    check_counters("linerate", 1);
  endtask

  task automatic do_core_reset_in_traffic(realtime length, string what);
    longint clears_before;
    longint dequeues_before;
    int voqs[$];
    clears_before = clear_ends;
    arr_mode = SRC_RANDOM;
    deq_mode = SRC_RANDOM;
    deq_pct = 100;
    wait_core(random_range(800, 1600));
    do_pulse_resets(1, 0, 0, length);
    do_wait_clear(what);
    if (clear_ends != clears_before + 1)
      fail($sformatf("%s: %0d clears seen", what, clear_ends - clears_before));

    // The cycle in which enq_ready rises takes both an arrival and a dequeue.
    dequeues_before = dequeues_taken;
    @(negedge clk_core);
    if (events.size() == 0 || !events[events.size() - 1].arrival)
      fail($sformatf("%s: no arrival taken in the first cycle after the clear", what));
    if (dequeues_taken != dequeues_before + 1)
      fail($sformatf("%s: no dequeue taken in the first cycle after the clear", what));
    wait_core(1500);
    do_quiesce();
    for (int v = 0; v < VOQS; v += 37)
      voqs.push_back(v);
    do_probe(voqs);
  endtask

  task automatic test_reset_core_alone();
    base_config(2);
    set_eviction(1, 40000);
    arr_len_low = 64;
    arr_len_high = 1500;
    core_reset_in_traffic(RESET_MIN_NS + random_range(10, 90), "first core reset");
    check_counters("after the first core reset", 0);
    core_reset_in_traffic(RESET_MIN_NS, "core reset at the minimum length");
    stop_eviction();
    check_fill("reset_core_alone");
    check_counters("reset_core_alone", 0);
    check_config_readback();

    time_base_slow_ticks();
    check_fill("time base at ts_shift 6");
    check_counters("time base at ts_shift 6", 0);
  endtask

  // The time base at ts_shift 6, one tick every 64 cycles. About 70,000
  // cycles after a core reset now is still in bucket 0, so an arrival
  // stamped in bucket 1 is from the last turn of the wheel and is filed as
  // the oldest queue, ahead of one stamped in bucket 31. The wait is the
  // shortest in which a time base ticking twice as fast shows.
  task automatic time_base_slow_ticks();
    arrival_t a;
    int oldest;
    int younger;
    oldest = 70;
    younger = 75;
    apb_write(REG_CTRL, {20'b0, 4'd6, 8'b0});
    #(SETTLE_NS);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset at ts_shift 6");
    while (ccycle - ts_base_cycle < 70000)
      @(negedge clk_core);
    if ((ts_now() >> 11) != 0)
      fail($sformatf("time base model at %h, expected bucket 0", ts_now()));

    a.voq = oldest;
    a.cls = voq_class[a.voq];
    a.length = 1000;
    a.ts = {5'd1, 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    a.voq = younger;
    a.cls = voq_class[a.voq];
    a.ts = {5'd31, 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();

    first_command_voq = -1;
    set_eviction(1, 0);
    wait_all_evicted("time base at ts_shift 6", 20000.0);
    stop_eviction();
    if (first_command_voq != oldest)
      fail($sformatf("first pick at ts_shift 6 was VOQ %0d, expected VOQ %0d stamped in bucket 1", first_command_voq,
                     oldest));
  endtask

  task automatic test_reset_mem_alone();
    int voqs[$];
    longint taken_before;
    base_config(2);
    all_classes_capped();
    set_tokens_all(16'h0800, 24'h004000);
    evict_ready_pct = 60;
    cpl_delay_low = 150;
    cpl_delay_high = 500;

    // Exact rollback: arrivals alone, so every admitted byte must be evicted once.
    set_eviction(1, 0);
    arr_mode = SRC_RANDOM;
    arr_voq_low = 0;
    arr_voq_high = 127;
    arr_len_low = 500;
    arr_len_high = 6000;
    arr_pct = 12;
    wait_core(2500);
    if (hm.busy_slots() == 0)
      fail("no command outstanding before the memory reset");
    note($sformatf("%0d command slots outstanding at the memory reset", hm.busy_slots()));
    pulse_resets(0, 1, 0, RESET_MIN_NS + random_range(0, 80));
    wait_core(1500);
    pulse_resets(0, 1, 0, RESET_MIN_NS);
    wait_core(1000);
    quiesce();
    set_tokens_all(16'h8000, 24'h040000);
    evict_ready_pct = 90;
    cpl_delay_low = 10;
    cpl_delay_high = 60;
    wait_all_evicted("after two memory resets", 30000.0);
    wait_commands_idle(1000.0, 5000.0);
    check_fill("exact rollback");
    if (old_completions_sent == 0)
      fail("no completion of an earlier epoch was returned after the memory resets");
    note($sformatf("%0d old completions, %0d page frees, %0d freed pages reused", old_completions_sent,
                   frees_sent, pages_reused));

    // Mid-traffic with dequeues
    cpl_delay_low = 20;
    cpl_delay_high = 300;
    set_tokens_all(16'h2000, 24'h010000);
    arr_mode = SRC_RANDOM;
    arr_voq_low = 0;
    arr_voq_high = VOQS - 1;
    arr_pct = 100;
    arr_len_low = 64;
    arr_len_high = 3000;
    deq_mode = SRC_RANDOM;
    deq_pct = 80;
    wait_core(2000);
    // the core goes on taking arrivals while the memory domain is in reset
    taken_before = arrivals_taken;
    pulse_resets(0, 1, 0, RESET_MIN_NS + random_range(0, 200));
    if (arrivals_taken < taken_before + 50)
      fail($sformatf("only %0d arrivals taken during a memory reset", arrivals_taken - taken_before));
    wait_core(2000);
    quiesce();
    for (int v = 0; v < VOQS; v += 13)
      voqs.push_back(v);
    probe(voqs);
    stop_eviction();
    check_fill("reset_mem_alone");
    check_counters("reset_mem_alone", 0);

    tail_word_across_memory_reset();
    check_fill("tail word across a memory reset");
    check_counters("tail word across a memory reset", 0);
  endtask

  task automatic test_reset_apb_alone();
    logic [31:0] value;
    bit aborted;
    int addresses[$];
    base_config(2);
    set_eviction(1, 50000);
    set_tokens_all(16'h3000, 24'h020000);
    arr_mode = SRC_RANDOM;
    deq_mode = SRC_RANDOM;
    wait_core(2000);

    // presetn falls while a divider write holds pready low
    fork
      apb_access(1, reg_bound(3), 32'h12345678, value, aborted);
      begin
        #(25.0);
        assert_resets(0, 0, 1);
        #(RESET_MIN_NS);
        @(posedge pclk);
        #(3.0);
        release_resets();
      end
    join
    if (!aborted)
      fail("the write around presetn completed");

    // first pclk cycle after the release
    apb_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID %h in the first access after presetn", value));
    evict_quiet_after = $realtime + SETTLE_NS + 6000.0;
    check_config_readback();
    addresses.delete();
    addresses.push_back(REG_STATUS);
    addresses.push_back(REG_DEQ_DISCARDS);
    foreach (addresses[i]) begin
      apb_read(addresses[i], value);
      if (value != 0)
        fail($sformatf("register %h reads %h after presetn", addresses[i], value));
    end

    // traffic goes on with the reset values: byte limits at the cap, eviction off
    wait_core(3000);
    quiesce();
    #(6000.0);
    no_commands = 1;
    wait_core(2000);
    no_commands = 0;
    check_counters("reset_apb_alone", 1);
    evict_quiet_after = $realtime;
    qm.settle();
    check_fill("reset_apb_alone");

    // A test-mode session with every reset, then functional eviction again,
    // whose commands must carry epoch 0
    scan_capture_session(1);
    check_counters("after the capture session", 0);
    base_config(2);
    all_classes_capped();
    set_eviction(1, 0);
    for (int i = 0; i < 24; i++)
      send_arrival(random_range(0, VOQS - 1), random_range(500, 3000));
    wait_lists_empty();
    wait_all_evicted("after the capture session", 20000.0);
    stop_eviction();
    check_fill("after the capture session");
    check_counters("eviction after the capture session", 0);

    // again with one pulse for controller A and two for B
    scan_capture_session(0);
    check_counters("after the second capture session", 0);
  endtask

  // The clock muxes of test mode switch only while every clock is low.
  task automatic wait_clocks_low();
    forever begin
      #0.01;
      if (!clk_core && !clk_mem && !pclk && !scan_clk) begin
        #0.02;
        if (!clk_core && !clk_mem && !pclk && !scan_clk)
          break;
      end
    end
  endtask

  // One capture with scan_clk held low, so that no shift edge comes with it.
  // scan_en is high for only 3 ns, two or three PLL edges, which must be
  // enough to rearm both controllers. A controller that counted while
  // scan_en is high instead of after its fall would then give no pulse.
  task automatic scan_capture();
    scan_en = 1;
    #3.0;
    scan_en = 0;
    #30.0;
  endtask

  // Test mode through the ports. All three resets are asserted before the
  // shift, which loads two capture pulses for one controller and one for the
  // other, and the capture that follows clears the whole block whatever the
  // shift left in the flip-flops. With scan_clk then held low, each further
  // capture gives exactly that many core and memory edges. The core
  // counts a discarded dequeue at each of its edges, in reset and in the
  // clear, and the engine an old completion at each of its edges once both
  // resets are high. The resets are released one at a time, so the engine
  // saw both low in test mode alone and must restart its epoch from zero.
  task automatic scan_capture_session(bit core_two_pulses);
    int core_pulses;
    int mem_pulses;
    int core_edges;
    int mem_edges;
    int limit;
    core_pulses = core_two_pulses ? 2 : 1;
    mem_pulses = core_two_pulses ? 1 : 2;
    limit = 0;
    while (completions.size() > 0 && limit < 2000) begin
      @(negedge clk_mem);
      limit++;
    end
    if (completions.size() > 0)
      fail("completions still due before the capture session");

    @(negedge clk_core);
    scan_session = 1;
    enq_valid = 0;
    deq_valid = 0;
    deq_event = '0;
    cpl_valid = 0;
    cpl_data = '0;
    evict_ready = 0;
    wait_clocks_low();
    test_mode = 1;
    #5.0;
    rst_core_n = 0;
    rst_mem_n = 0;
    presetn = 0;

    // shift, then a capture with every reset low
    @(negedge scan_clk);
    scan_en = 1;
    repeat (3) @(negedge scan_clk);
    scan_in[0] = core_two_pulses;
    scan_in[15] = !core_two_pulses;
    @(posedge scan_clk);
    #2.0;
    scan_en = 0;
    scan_in = '0;
    repeat (3) @(posedge scan_clk);
    scan_clk_hold = 1;
    wait (!scan_clk);
    #2.0;
    presetn = 1;

    // counted captures
    deq_event = pack_dequeue('{voq: 0, bytes: 0, head_ts: 16'h0});
    deq_valid = 1;

    // APB setup phase held through them. The APB domain takes scan_clk
    // alone in test mode, so it must not register the read while pclk runs.
    paddr = 12'(REG_ID);
    pwrite = 0;
    penable = 0;
    psel = 1;
    repeat (3) scan_capture();
    rst_mem_n = 1;
    repeat (2) scan_capture();
    rst_core_n = 1;
    #1.0;
    cpl_data = pack_completion(1, 0, (hm.epoch + 3) % EPOCHS, 0, 0);
    cpl_valid = 1;
    repeat (4) scan_capture();
    if (prdata != 0 || pslverr)
      fail($sformatf("APB domain clocked by pclk in test mode: prdata %h, pslverr %0d", prdata, pslverr));
    psel = 0;
    core_edges = core_pulses * 9;
    mem_edges = mem_pulses * 4;
    deq_valid = 0;
    cpl_valid = 0;
    cpl_data = '0;

    // Back to functional mode, where the counts are read. The time base has
    // counted the core edges of the last four captures, and the clear that
    // began with them is not timed.
    scan_clk_hold = 0;
    @(posedge scan_clk);
    wait_clocks_low();
    test_mode = 0;
    ts_base_cycle = ccycle - core_pulses * 4;
    clear_cycles = 128;
    expected_discards = core_edges;
    old_completions_sent += mem_edges;
    scan_session = 0;
    note($sformatf("capture session: %0d core edges and %0d memory edges counted", core_edges, mem_edges));
  endtask

  // With the threshold at zero and every queue empty, one arrival starts a
  // pick, its request crossing and its commands from a known edge.
  task automatic anchor_arrival(int voq, int length, output longint anchor_edge);
    longint taken_before;
    taken_before = arrivals_taken;
    send_arrival(voq, length);
    while (arrivals_taken == taken_before)
      @(negedge clk_core);
    anchor_edge = ccycle;
  endtask

  task automatic test_reset_min_crossing();
    longint anchor;
    longint commands_before;
    int span;
    int kind;
    int voq;
    bit core;
    bit mem;
    bit apb;
    base_config(0);
    all_classes_capped();
    set_tokens_all(16'hFFFF, 24'h100000);
    evict_ready_pct = 100;
    cpl_delay_low = 10;
    cpl_delay_high = 60;
    set_eviction(1, 0);
    #(SETTLE_NS);

    // calibration without a reset
    commands_before = hm.commands;
    anchor_arrival(5, 3000, anchor);
    while (hm.commands == commands_before && ccycle < anchor + 2000)
      @(negedge clk_core);
    span = int'(ccycle - anchor) + 3;
    note($sformatf("first command %0d core cycles after the accepting edge", ccycle - anchor));
    if (hm.commands == commands_before) begin
      fail("no command after an arrival with the threshold at zero");
      span = 40;
    end
    wait_all_evicted("calibration", 20000.0);

    // Each core cycle from the accepting edge to the command gets two reset
    // kinds, at a random phase, on a random queue with a random tail.
    for (int k = 0; k <= span; k++) begin
      for (int pass = 0; pass < 2; pass++) begin
        kind = (k + 2 * pass) % 5;
        core = kind == 1 || kind == 3 || kind == 4;
        mem = kind == 0 || kind == 3 || kind == 4;
        apb = kind == 2 || kind == 4;
        voq = random_range(0, VOQS - 1);
        anchor_arrival(voq, random_range(1000, 4000), anchor);
        while (ccycle < anchor + k)
          @(negedge clk_core);
        #(random_range(0, 1000) * core_period / 1000.0);
        pulse_resets(core, mem, apb, RESET_MIN_NS);
        if (core)
          wait_clear("minimum reset");
        if (apb) begin
          set_tokens_all(16'hFFFF, 24'h100000);
          set_eviction(1, 0);
          #(SETTLE_NS);
        end
        wait_all_evicted($sformatf("reset kind %0d in cycle %0d after the accepting edge", kind, k), 20000.0);
        if (trace)
          $display("TRACE %0.3f crossing iteration %0d pass %0d done", $realtime, k, pass);
      end
    end
    wait_core(200);
    stop_eviction();
    check_fill("reset_min_crossing");
    check_counters("reset_min_crossing", 0);
  endtask

  // Fill a VOQ to exactly its new limit while the old, lower one is in force
  task automatic fill_to(int voq, int old_limit, int new_limit);
    while (qm.queued[voq] + 1000 <= old_limit) begin
      send_arrival(voq, 1000);
      wait_lists_empty();
    end
    send_arrival(voq, old_limit - qm.queued[voq]);
    wait_lists_empty();
    send_arrival(voq, new_limit - old_limit);
    wait_lists_empty();
  endtask

  task automatic test_reset_min_config();
    int c;
    int voq;
    int kind;
    int channel;
    int old_limit;
    int new_limit;
    bit core;
    bit mem;
    bit apb;
    logic [31:0] value;
    base_config(0);
    for (int k = 0; k < 12; k++) begin
      for (int pass = 0; pass < 2; pass++) begin
        kind = (k + 2 * pass) % 4;
        core = kind == 1 || kind == 3;
        mem = kind == 2 || kind == 3;
        apb = kind == 0 || kind == 3;
        c = (k + 3 * pass) % CLASSES;
        channel = (k + pass) % CHANNELS;
        voq = 8 * random_range(0, 127);
        while (voq_class[voq] != c)
          voq = (voq + 8) % VOQS;
        old_limit = random_range(3000, 9000);
        new_limit = old_limit + random_range(2000, 5000);

        // random start, then the VOQ filled past its old limit
        arr_mode = SRC_RANDOM;
        arr_pct = 50;
        deq_mode = SRC_RANDOM;
        wait_core(random_range(50, 400));
        quiesce();
        set_class(c, 1024, old_limit * 1024);
        #(SETTLE_NS);
        empty_voq(voq);
        fill_to(voq, old_limit, new_limit);

        // the writes under test, then a reset in their k-th pclk cycle
        apb_write(reg_bound(c), new_limit * 1024);
        apb_write(reg_token_depth(channel), 24'h020000 + k);
        repeat (k)
          @(posedge pclk);
        #(random_range(100, 9000) / 1000.0);
        pulse_resets(core, mem, apb, RESET_MIN_NS);
        if (core)
          wait_clear("minimum reset");
        #(SETTLE_NS + 100.0);
        apb_read(reg_limit(c), value);
        if (value != regs.read(reg_limit(c)))
          fail($sformatf("LIMIT[%0d] %0d after the reset, expected %0d", c, value, regs.read(reg_limit(c))));
        apb_read(reg_token_depth(channel), value);
        if (value != regs.read(reg_token_depth(channel)))
          fail($sformatf("TOKEN_DEPTH[%0d] %h after the reset, expected %h", channel, value,
                         regs.read(reg_token_depth(channel))));

        // The probe is admitted only under the new limit, and never under a mix.
        if (core)
          fill_to(voq, old_limit, new_limit);
        send_arrival(voq, 0);
        send_arrival(voq, 1);
        send_arrival(voq, 0);
        wait_lists_empty();
      end
    end
    check_counters("reset_min_config", 0);
  endtask

  task automatic test_wheel_wrap();
    int oldest;
    int younger;
    int other;
    longint start;
    all_classes_capped();
    set_tokens_all(16'hFFFF, 24'h100000);
    apb_write(REG_CTRL, 0);
    #(SETTLE_NS);

    // The competitors share the 128-VOQ slice of the oldest queue, so that
    // the first pick is decided within one lane for any lane count.
    oldest = 130;
    younger = 140;
    other = 200;
    while ((ccycle - ts_base_cycle) % 2048 != 1000)
      @(negedge clk_core);
    start = ccycle;
    no_commands = 1;
    send_arrival(oldest, 3000);
    wait_lists_empty();
    while (ccycle < start + 31 * 2048)
      @(negedge clk_core);
    send_arrival(younger, 3000);
    send_arrival(other, 2500);
    wait_lists_empty();

    // Eviction enabled with FILL equal to the threshold selects nothing.
    set_eviction(1, 8500);

    // Selection starts late in a bucket period. Earlier in the period the
    // sweep has moved the oldest head on but not yet merged its wheel bit,
    // and a pick then is filed again instead of moved.
    while (ccycle < start + 33 * 2048 + 400)
      @(negedge clk_core);
    no_commands = 0;
    first_command_voq = -1;
    set_eviction(1, 0);
    wait_all_evicted("wheel_wrap", 20000.0);
    if (first_command_voq != oldest)
      fail($sformatf("first pick after the wheel wrapped was VOQ %0d, expected VOQ %0d", first_command_voq, oldest));
    else
      note($sformatf("VOQ %0d, paused for 33 bucket periods, was the first pick", oldest));
    stop_eviction();
    check_fill("wheel_wrap");
    check_counters("wheel_wrap", 1);

    // Oldest bucket first over the whole wheel, in a slice of the first
    // lane and in one of a later lane
    for (int block = 0; block < 2; block++) begin
      check_pick_order(block * 512, 0, 4);
      stop_eviction();
    end
    check_pick_order(256, 1, 4);
    stop_eviction();

    // Late in the turn of the wheel, so that buckets 15 to 23 are younger,
    // and with selection started after the sweep of the period has merged
    check_pick_order(768, 0, 24);
    stop_eviction();
    check_fill("pick order");
    check_counters("pick order", 1);

    every_word_and_bucket();
    stop_eviction();
    check_fill("every word and bucket");
    check_counters("every word and bucket", 1);

    for (int lane = 0; lane < 2; lane++) begin
      older_than_busy_word(512 * lane);
      stop_eviction();
    end
    check_fill("older than a busy word");
    check_counters("older than a busy word", 1);
  endtask

  // A young word that keeps a lane busy must give way to an older queue.
  // Forty queues of one word of the lane's slice, emptied first so that
  // their heads are the new packets, are filed in the current bucket, and
  // once selection has taken ten of them, a queue of another word of the
  // slice is filed five buckets back. At most twelve more commands of the
  // young word may go out before its first.
  task automatic older_than_busy_word(int first_voq);
    arrival_t a;
    int older;
    int mark;
    int after;
    older = first_voq + 200;
    empty_voq(older);
    for (int i = 0; i < 40; i++)
      empty_voq(first_voq + 128 + i);
    for (int i = 0; i < 40; i++)
      send_arrival(first_voq + 128 + i, 1000);
    wait_lists_empty();
    command_log.delete();
    log_commands = 1;
    set_eviction(1, 0);
    while (command_log.size() < 10)
      @(negedge clk_core);
    mark = command_log.size();
    a.voq = older;
    a.cls = voq_class[older];
    a.length = 1000;
    a.ts = ts_now() - 16'(5 * 2048);
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_fill_zero($sformatf("older than a busy word from VOQ %0d", first_voq), 20000.0);
    log_commands = 0;
    after = -1;
    foreach (command_log[i]) begin
      if (command_log[i] == older && after < 0)
        after = i - mark;
    end
    if (after < 0 || after > 12)
      fail($sformatf("VOQ %0d, five buckets back, came after %0d more commands of a younger word", older, after));
    else
      note($sformatf("VOQ %0d, five buckets back, came after %0d more commands of a younger word", older, after));
  endtask

  // Every wheel word in every bucket once. A queue of 2,500 bytes alone in its
  // word and bucket needs two picks, the second after the word is marked
  // again when the first command has issued, and with every slot free it
  // takes slot 0 both times. A younger queue of the same word, sent in the
  // current bucket once the first is evicted, must then be evicted as well,
  // while slot 0 still names the older word and bucket. A bucket is tried
  // when its age is 1 to 28, so that neither queue meets the sweep.
  task automatic every_word_and_bucket();
    int pairs[$];
    int pair;
    int word;
    int bucket;
    int age;
    int older;
    int younger;
    int waited;
    arrival_t a;
    for (int p = 0; p < 512; p++)
      pairs.push_back(p);
    set_eviction(1, 0);
    while (pairs.size() > 0) begin
      pair = pairs.pop_front();
      word = pair % 16;
      bucket = pair / 16;
      age = (int'(ts_now() >> 11) - bucket + 32) % 32;
      if (age < 1 || age > 28) begin
        pairs.push_back(pair);
        if (pairs.size() == 1)
          wait_core(200);
        continue;
      end
      older = 64 * word + bucket;
      younger = older + 32;
      a.voq = older;
      a.cls = voq_class[older];
      a.length = 2500;
      a.ts = {5'(bucket), 11'(random_range(0, 2047))};
      arr_list.push_back(pack_arrival(a));
      arr_list_valid.push_back(1);
      arr_mode = SRC_LIST;
      waited = 0;
      while (command_count[older] < 2 && waited < 3000) begin
        @(negedge clk_core);
        waited++;
      end
      if (command_count[older] < 2) begin
        fail($sformatf("VOQ %0d, alone in word %0d of bucket %0d: %0d of its 2 commands in 3,000 cycles",
                       older, word, bucket, command_count[older]));
        continue;
      end
      wait_core(40);
      send_arrival(younger, 100);
      waited = 0;
      while (command_count[younger] == 0 && waited < 3000) begin
        @(negedge clk_core);
        waited++;
      end
      if (command_count[younger] == 0)
        fail($sformatf("VOQ %0d of the current bucket not evicted in 3,000 cycles after VOQ %0d of word %0d, bucket %0d",
                       younger, older, word, bucket));
      wait_core(40);
    end
    wait_all_evicted("every word and bucket", 20000.0);
  endtask

  // VOQ k of a pick order check, on every bank or on banks 0 and 4 alone
  function automatic int pick_order_voq(int first_voq, int k, bit every_bank);
    if (every_bank)
      return first_voq + 8 * (k / 2) + k % 8;
    return first_voq + 4 * k;
  endfunction

  // One VOQ of a 128-VOQ slice in every bucket but the one being swept, each
  // with at most 2 KB, filed while selection is off. With every_bank the
  // VOQs lie on all eight banks, each takes a second packet that must leave
  // its head where it was, and each arrival meets an empty dequeue whose head
  // stamp has its top bit set. Starting selection must then give one
  // command per VOQ, oldest bucket first. The slice lies in one lane for any
  // lane count.
  task automatic check_pick_order(int first_voq, bit every_bank, int first_bucket);
    int buckets[$];
    int bucket_of[int];
    int now_bucket;
    int swap;
    int other;
    int age;
    int last_age;
    int seen;
    arrival_t a;
    dequeue_t d;

    // early in a bucket period, with the current bucket from first_bucket
    // to first_bucket + 10, and short of bucket 31
    while ((ccycle - ts_base_cycle) % 2048 != 40 || int'(ts_now()) < first_bucket * 2048
           || int'(ts_now()) >= (first_bucket + 11) * 2048 || int'(ts_now()) >= 31 * 2048)
      @(negedge clk_core);
    now_bucket = int'(ts_now() >> 11);
    for (int b = 0; b < 32; b++) begin
      if (b != (now_bucket + 1) % 32)
        buckets.push_back(b);
    end
    for (int i = buckets.size() - 1; i > 0; i--) begin
      other = random_range(0, i);
      swap = buckets[i];
      buckets[i] = buckets[other];
      buckets[other] = swap;
    end

    // the empty dequeues go to a VOQ of the slice that stays empty
    d.voq = first_voq + 127;
    d.bytes = 0;
    d.head_ts = ts_now() | 16'h8000;
    if (every_bank) begin
      foreach (buckets[k]) begin
        deq_list.push_back(pack_dequeue(d));
        deq_list_valid.push_back(1);
      end
      deq_mode = SRC_LIST;
    end
    foreach (buckets[k]) begin
      a.voq = pick_order_voq(first_voq, k, every_bank);
      a.cls = voq_class[a.voq];
      a.length = every_bank ? random_range(500, 1500) : random_range(500, 2048);
      a.ts = (buckets[k] == now_bucket) ? ts_now() : {5'(buckets[k]), 11'(random_range(0, 2047))};
      bucket_of[a.voq] = buckets[k];
      arr_list.push_back(pack_arrival(a));
      arr_list_valid.push_back(1);
    end
    arr_mode = SRC_LIST;
    wait_lists_empty();

    // second packets
    if (every_bank) begin
      foreach (buckets[k])
        send_arrival(pick_order_voq(first_voq, k, every_bank), random_range(1, 500));
      wait_lists_empty();
    end
    // The sweep of a period ends about 1,100 cycles into it. In the late
    // check selection starts after it, so that a merge of the wrong bucket
    // would move the oldest queue in among younger ones first.
    if (first_bucket >= 16) begin
      while ((ccycle - ts_base_cycle) % 2048 != 1150)
        @(negedge clk_core);
    end
    command_log.delete();
    log_commands = 1;
    set_eviction(1, 0);
    wait_fill_zero($sformatf("pick order from VOQ %0d", first_voq), 20000.0);
    log_commands = 0;

    last_age = 32;
    seen = 0;
    foreach (command_log[i]) begin
      if (bucket_of.exists(command_log[i])) begin
        seen++;
        age = (now_bucket - bucket_of[command_log[i]] + 32) % 32;
        if (age >= last_age)
          fail($sformatf("VOQ %0d of bucket %0d (age %0d) evicted after a VOQ of age %0d, current bucket %0d",
                         command_log[i], bucket_of[command_log[i]], age, last_age, now_bucket));
        last_age = age;
      end
    end
    if (seen != buckets.size())
      fail($sformatf("%0d commands for %0d VOQs filed one per bucket", seen, buckets.size()));
    else
      note($sformatf("%0d VOQs from VOQ %0d on evicted oldest bucket first, current bucket %0d", buckets.size(),
                     first_voq, now_bucket));
  endtask

  task automatic test_stale_pick();
    logic [31:0] value;
    int single;
    int voq;
    base_config(0);
    all_classes_capped();
    set_tokens_all(16'h8000, 24'h040000);

    // One queue alone in its wheel word, under eviction for 6,000 cycles
    single = 300;
    set_eviction(1, 0);
    arr_mode = SRC_SINGLE;
    arr_voq_single = single;
    arr_pct = 35;
    arr_len_low = 100;
    arr_len_high = 700;
    wait_core(6000);
    quiesce();
    wait_all_evicted("single queue word", 20000.0);
    note($sformatf("single queue word: %0d commands for VOQ %0d", command_count[single], single));

    // Stale picks raced by new arrivals. Each VOQ is emptied by a dequeue,
    // which leaves its wheel bit for a stale pick, and gets a new arrival a
    // few cycles later. Arrivals to empty queues of the same macro keep its
    // write port busy with sets.
    for (int i = 0; i < 96; i++) begin
      voq = 512 + 2 * i;
      send_arrival(voq, random_range(300, 2500));
      send_arrival(513 + 2 * random_range(0, 100), random_range(64, 400));
      wait_lists_empty();
      send_dequeue(voq, qm.queued[voq]);
      wait_core(1 + i % 24);
      send_arrival(voq, random_range(100, 3000));
      send_arrival(513 + 2 * random_range(0, 100), random_range(64, 400));
    end
    wait_lists_empty();
    wait_fill_zero("stale picks", 60000.0);
    apb_read(REG_STALE_PICKS, value);
    note($sformatf("STALE_PICKS %0d", value));
    if (value == 0)
      fail("no stale pick although queues were emptied by dequeues under eviction");
    stop_eviction();
    check_fill("stale_pick");
    check_counters("stale_pick", 1);

    // Without dequeues no pick may find a queue empty: every queue that
    // eviction empties has its wheel bit cleared before it can be picked
    // again. Here the clears wait behind wheel sets of the same macros.
    clears_behind_sets();
    check_fill("clears behind sets");
    check_counters("clears behind sets", 1);

    sets_cancel_waiting_clears();
    check_fill("sets cancelling clears");
    check_counters("sets cancelling clears", 1);

    merged_pairs_on_evicted_queues();
    check_fill("merged pairs on evicted queues");
    check_counters("merged pairs on evicted queues", 1);

    set_eviction(1, 0);
    reads_meeting_merges();
    stop_eviction();
    check_fill("reads meeting merges");
    check_counters("reads meeting merges", 1);
  endtask

  // Lane reads against the merge reads of the sweep. At ts_shift 0 in an idle
  // block the merge reads a word of every macro 1,035, 1,039, 1,043 and 1,047
  // cycles into a bucket period, and a lane read asked for in one of those
  // cycles waits one cycle. In each of 16 periods one packet goes to an empty
  // queue of each lane, one cycle later each period, so that the lanes' reads
  // are asked for across those cycles, on all four macros. Every packet must
  // be evicted within 1,500 cycles.
  task automatic reads_meeting_merges();
    int lane_voq[2];
    int offset;
    offset = 1020;
    for (int i = 0; i < 16; i++) begin
      lane_voq[0] = 256 * (i / 8) + 40 + i;
      lane_voq[1] = 512 + lane_voq[0];
      while ((ccycle - ts_base_cycle) % 2048 != offset + i)
        @(negedge clk_core);
      foreach (lane_voq[l])
        send_arrival(lane_voq[l], 1000);
      wait_core(1500);
      foreach (lane_voq[l]) begin
        if (command_count[lane_voq[l]] == 0)
          fail($sformatf("VOQ %0d, sent %0d cycles into a bucket period, was not evicted in 1,500 cycles",
                         lane_voq[l], offset + i + l));
      end
    end
    wait_all_evicted("reads meeting merges", 20000.0);
  endtask

  // Merged pairs on queues whose bytes are all off-chip, in the slice of
  // VOQs 896 to 1023, which the steps before leave unused from VOQ 980 on.
  // A pair taken at one edge whose dequeue leaves bytes files the queue
  // under the dequeue's head stamp, here in bucket now + 5, which is not
  // clamped. An arrival that waited for its bank and pairs ahead of a
  // dequeue files the queue under its old head, here 16 bytes off-chip in
  // bucket now - 6. Each arrival-first attempt meets a dequeue of another
  // VOQ of its bank, and one of the two attempts loses the bank. The first
  // command of each queue must then come oldest bucket first.
  task automatic merged_pairs_on_evicted_queues();
    int pair_voq;
    int waiting_voqs[$];
    int older_voq;
    int younger_voq;
    int bucket_of[int];
    int now_bucket;
    int age;
    int last_age;
    int seen;
    arrival_t a;
    dequeue_t d;
    pair_voq = 981;
    waiting_voqs = '{988, 990};
    older_voq = 985;
    younger_voq = 1002;

    // all bytes off-chip
    send_arrival(pair_voq, 4000);
    foreach (waiting_voqs[i])
      send_arrival(waiting_voqs[i], 16);
    wait_lists_empty();
    set_eviction(1, 0);
    wait_all_evicted("queues for merged pairs", 20000.0);
    stop_eviction();

    // early in a period whose bucket has bit 2 clear
    while ((ccycle - ts_base_cycle) % 2048 != 40 || ((ts_now() >> 11) & 16'd4) != 0)
      @(negedge clk_core);
    now_bucket = int'(ts_now() >> 11);

    // old heads of the waiting queues, and the two plain queues
    foreach (waiting_voqs[i]) begin
      d.voq = waiting_voqs[i];
      d.bytes = 0;
      d.head_ts = {5'(now_bucket - 6), 11'(random_range(0, 2047))};
      deq_list.push_back(pack_dequeue(d));
      deq_list_valid.push_back(1);
      bucket_of[waiting_voqs[i]] = (now_bucket + 26) % 32;
    end
    deq_mode = SRC_LIST;
    a.voq = older_voq;
    a.cls = voq_class[a.voq];
    a.length = 1000;
    a.ts = {5'(now_bucket + 4), 11'(random_range(0, 2047))};
    bucket_of[older_voq] = (now_bucket + 4) % 32;
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    a.voq = younger_voq;
    a.cls = voq_class[a.voq];
    a.ts = {5'(now_bucket - 3), 11'(random_range(0, 2047))};
    bucket_of[younger_voq] = (now_bucket + 29) % 32;
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();

    // dequeue first, at one edge
    d.voq = pair_voq;
    d.bytes = 100;
    d.head_ts = {5'(now_bucket + 5), 11'(random_range(0, 2047))};
    avail[pair_voq] -= 100;
    deq_list.push_back(pack_dequeue(d));
    deq_list_valid.push_back(1);
    bucket_of[pair_voq] = (now_bucket + 5) % 32;
    send_arrival(pair_voq, 500);
    wait_lists_empty();

    // arrival first, twice
    foreach (waiting_voqs[i]) begin
      send_arrival(waiting_voqs[i], 300);
      d.voq = waiting_voqs[i] + 8;
      d.bytes = 0;
      d.head_ts = ts_now();
      deq_list.push_back(pack_dequeue(d));
      deq_list_valid.push_back(1);
      d.voq = waiting_voqs[i];
      d.bytes = 8;
      d.head_ts = {5'(now_bucket - 6), 11'(random_range(0, 2047))};
      avail[waiting_voqs[i]] -= 8;
      deq_list.push_back(pack_dequeue(d));
      deq_list_valid.push_back(1);
      deq_mode = SRC_LIST;
      wait_lists_empty();
      wait_core(4);
    end

    command_log.delete();
    log_commands = 1;
    set_eviction(1, 0);
    wait_fill_zero("merged pairs on evicted queues", 20000.0);
    log_commands = 0;
    stop_eviction();

    last_age = 32;
    seen = 0;
    foreach (command_log[i]) begin
      if (bucket_of.exists(command_log[i])) begin
        seen++;
        age = (now_bucket - bucket_of[command_log[i]] + 32) % 32;
        if (age > last_age)
          fail($sformatf("VOQ %0d of bucket %0d (age %0d) evicted after a VOQ of age %0d, current bucket %0d",
                         command_log[i], bucket_of[command_log[i]], age, last_age, now_bucket));
        last_age = age;
        bucket_of.delete(command_log[i]);
      end
    end
    if (seen != 5)
      fail($sformatf("%0d first commands for the 5 VOQs of the merged pairs", seen));
  endtask

  // In each wheel macro in turn, twice over, the first wheel word is filled
  // under an older bucket and picked while arrivals to empty queues of the
  // same macro take two write cycles in three. No command can issue meanwhile, so
  // the slots stay taken until the clears are written. Then a slow stream of
  // arrivals to empty queues lands while the lanes read the same words, in
  // macro 1 and then in every macro. The VOQ at bit 0 of each word stays
  // empty throughout.
  task automatic clears_behind_sets();
    int macros[$];
    int m;
    bit near;
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    logic [31:0] fill;
    arrival_t a;
    int voq;

    #(SETTLE_NS);
    apb_read(REG_STALE_PICKS, stale_before);
    macros = '{1, 3, 0, 2, 0, 1, 2, 3};
    foreach (macros[k]) begin
      m = macros[k];
      near = k >= 4;
      set_tokens_all(16'h0000, 24'h000000);
      #(SETTLE_NS + 200.0);
      for (int i = 1; i <= 8; i++) begin
        a.voq = 256 * m + i;
        a.cls = voq_class[a.voq];
        a.length = 1000;
        a.ts = ts_now() - 16'(2 * 2048);
        arr_list.push_back(pack_arrival(a));
        arr_list_valid.push_back(1);
      end
      arr_mode = SRC_LIST;
      wait_lists_empty();
      #(SETTLE_NS);
      apb_read(REG_FILL, fill);
      set_eviction(1, fill);
      #(SETTLE_NS);

      // The first of these starts selection. In the second pass over the
      // macros every third pair goes to VOQs 24 down to 9, so that sets land
      // on indices near the waiting clears while the last of them wait.
      for (int i = 0; i < 48; i += 2) begin
        voq = (near && (i / 2) % 3 == 2) ? 256 * m + 23 - 2 * (i / 6) : 256 * m + 65 + i;
        send_arrival(voq, 1000);
        send_arrival(voq + 1, 1000);
        wait_core(3);
      end
      wait_lists_empty();
      wait_core(300);
      set_tokens_all(16'h8000, 24'h040000);
      set_eviction(1, 0);
      wait_fill_zero($sformatf("clears behind sets in macro %0d", m), 40000.0);
      stop_eviction();
    end

    set_eviction(1, 0);
    for (int i = 0; i < 150; i++) begin
      voq = 256 + (i % 4) * 64 + 1 + (i / 4) % 63;
      send_arrival(voq, random_range(200, 2048));
      wait_core(2 + i % 3);
    end
    for (int i = 0; i < 240; i++) begin
      voq = 256 * (i % 4) + 64 * ((i / 4) % 4) + 1 + (i / 16) % 63;
      send_arrival(voq, random_range(200, 2048));
      wait_core(2 + i % 3);
    end
    wait_lists_empty();
    wait_fill_zero("arrivals under reads", 40000.0);
    #(SETTLE_NS);
    apb_read(REG_STALE_PICKS, stale_after);
    if (stale_after != stale_before)
      fail($sformatf("%0d stale picks without any dequeue", stale_after - stale_before));
    stop_eviction();
  endtask

  // Nearly every page in use: a core reset with a preset of the free-page
  // memory that leaves four pages free. The RAM model applies it at the
  // engine's first read, after the initialization has written every word.
  // Three VOQs then evict about ten pages of data between them, so freed
  // pages must be handed out again, and no held page may be handed out.
  task automatic free_pages_nearly_exhausted();
    int free_pages[$];
    int voqs[$];
    int open_pages;
    logic [63:0] expected;
    free_pages = '{5, 1234, 9000, 16000};
    voqs = '{21, 22, 23};

    // nothing in flight across the reset
    while (completions.size() > 0)
      @(negedge clk_mem);
    for (int w = 0; w < 256; w++)
      fakeram_256x64_access::preset[w] = '0;
    foreach (free_pages[i])
      fakeram_256x64_access::preset[free_pages[i] / 64][free_pages[i] % 64] = 1'b1;
    fakeram_256x64_access::preset_armed = 1;
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("reset with the free-page preset");
    foreach (page_held[p])
      page_held[p] = 1;
    foreach (free_pages[i])
      page_held[free_pages[i]] = 0;

    set_eviction(1, 0);
    pages_reused = 0;
    for (int i = 0; i < 13; i++) begin
      foreach (voqs[v])
        send_arrival(voqs[v], 16000);
    end
    wait_lists_empty();
    wait_all_evicted("nearly every page in use", 30000.0);
    stop_eviction();
    if (fakeram_256x64_access::preset_armed)
      fail("the free-page preset was never applied");

    // The bitmap holds the free pages that no tail has open, and nothing else.
    wait_core(200);
    open_pages = 0;
    for (int w = 0; w < 256; w++) begin
      expected = '0;
      foreach (free_pages[i]) begin
        if (free_pages[i] / 64 == w && owner_is_free(free_pages[i]))
          expected[free_pages[i] % 64] = 1'b1;
      end
      if (fakeram_256x64_access::contents[w] !== expected)
        fail($sformatf("free-page word %0d is %h, expected %h", w, fakeram_256x64_access::contents[w], expected));
    end
    foreach (free_pages[i])
      open_pages += !owner_is_free(free_pages[i]);
    if (pages_reused < 6)
      fail($sformatf("only %0d freed pages were handed out again", pages_reused));
    note($sformatf("%0d pages free: %0d freed pages handed out again, %0d open at the end",
                   free_pages.size(), pages_reused, open_pages));
  endtask

  // Sets that cancel waiting clears. In each wheel macro in turn, twice
  // over so that the clears land in more entries of its update queue, eight
  // VOQs of the first word are filled under an older bucket and picked
  // empty. Their indices have bit 2 clear, so that an entry whose compare
  // took that bit as set would miss the cancel. No tokens
  // are given, so the picks keep their slots, and an arrival to an empty
  // queue of the same macro comes in every cycle and takes every write
  // cycle. The clears of the picks therefore wait, and arrivals to the
  // picked queues, stamped as before, set the same bits again meanwhile,
  // which must cancel those clears. Every queue must be evicted in the end.
  // Stale picks are not counted here: while clears wait this long, a lane
  // that reads the word again may pick a queue whose clear is still pending.
  task automatic sets_cancel_waiting_clears();
    logic [31:0] fill;
    arrival_t a;
    int refilled;
    int fresh;
    int m;
    logic [15:0] old_ts;
    int picked[$];
    picked = '{1, 2, 3, 8, 9, 10, 11, 16};

    for (int round = 0; round < 8; round++) begin
      m = round % 4;
      set_tokens_all(16'h0000, 24'h000000);
      #(SETTLE_NS + 200.0);
      old_ts = ts_now() - 16'(2 * 2048);
      foreach (picked[i]) begin
        a.voq = 256 * m + picked[i];
        a.cls = voq_class[a.voq];
        a.length = 1000;
        a.ts = old_ts;
        arr_list.push_back(pack_arrival(a));
        arr_list_valid.push_back(1);
      end
      arr_mode = SRC_LIST;
      wait_lists_empty();
      #(SETTLE_NS);
      apb_read(REG_FILL, fill);
      set_eviction(1, fill);
      #(SETTLE_NS);

      // the first of these starts selection
      refilled = 0;
      fresh = 0;
      for (int i = 0; i < 100; i++) begin
        if (i >= 40 && i % 6 == 0 && refilled < 8) begin
          a.voq = 256 * m + picked[(7 - refilled + (round / 4) * 3) % 8];
          a.cls = voq_class[a.voq];
          a.length = 500;
          arr_list.push_back(pack_arrival(a));
          arr_list_valid.push_back(1);
          refilled++;
        end else begin
          send_arrival(256 * m + 65 + fresh, 1000);
          fresh++;
        end
      end
      wait_lists_empty();
      wait_core(300);
      set_tokens_all(16'h8000, 24'h040000);
      set_eviction(1, 0);
      wait_fill_zero($sformatf("sets cancelling clears in macro %0d, round %0d", m, round), 40000.0);
      stop_eviction();
    end
  endtask

  task automatic test_page_split_tail_word();
    base_config(0);
    all_classes_capped();
    set_tokens_all(16'hFFFF, 24'h100000);
    free_pct = 100;
    cpl_delay_low = 10;
    cpl_delay_high = 80;
    set_eviction(1, 0);

    // The first page stays open under VOQ 3 for the whole run, so a free
    // applied to the wrong page would hand out a page in use.
    send_arrival(3, 1000);
    wait_lists_empty();
    wait_all_evicted("open page", 20000.0);

    // 1,000-byte arrivals, slow enough that each pick moves an odd amount
    for (int i = 0; i < 90; i++) begin
      send_arrival(9, 1000);
      send_arrival(17, random_range(900, 1100));
      wait_core(30);
    end
    wait_lists_empty();
    wait_all_evicted("off-grid page ends", 20000.0);
    if (split_commands == 0)
      fail("no command ended a page from an offset off the 2 KB grid");
    else
      note($sformatf("%0d commands ended a page from an off-grid offset", split_commands));

    // VOQs 4 to 7 share one tail word: back-to-back picks of them
    for (int i = 0; i < 40; i++) begin
      for (int v = 4; v < 8; v++)
        send_arrival(v, random_range(3000, 9000));
    end
    wait_lists_empty();
    wait_all_evicted("one tail word", 40000.0);
    for (int v = 4; v < 8; v++) begin
      if (command_count[v] < 40)
        fail($sformatf("VOQ %0d saw only %0d commands", v, command_count[v]));
    end
    note($sformatf("%0d pages freed, %0d of them allocated again", frees_sent, pages_reused));
    stop_eviction();
    check_fill("page_split_tail_word");
    check_counters("page_split_tail_word", 1);

    free_pages_nearly_exhausted();
    check_fill("nearly every page in use");
    check_counters("nearly every page in use", 1);

    one_free_page();
    check_fill("one free page");
    check_counters("one free page", 1);

    set_meets_clear_in_head();
    check_fill("sets meeting clears in the head");
    check_counters("sets meeting clears in the head", 1);

    every_slot_in_use();
    check_fill("every slot in use");
    check_counters("every slot in use", 1);
  endtask

  // One free page after a core reset. A queue takes it with its first
  // command and keeps it open, so every later command of the queue fits in
  // that page and must issue although no page is free.
  task automatic one_free_page();
    int page;
    int voq;
    page = 777;
    voq = 30;
    while (completions.size() > 0)
      @(negedge clk_mem);
    for (int w = 0; w < 256; w++)
      fakeram_256x64_access::preset[w] = '0;
    fakeram_256x64_access::preset[page / 64][page % 64] = 1'b1;
    fakeram_256x64_access::preset_armed = 1;
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("reset with one free page");
    foreach (page_held[p])
      page_held[p] = 1;
    page_held[page] = 0;

    set_eviction(1, 0);
    for (int i = 0; i < 12; i++) begin
      send_arrival(voq, 1000);
      wait_lists_empty();
      wait_core(100);
    end
    wait_all_evicted("one free page", 20000.0);
    stop_eviction();
    if (command_count[voq] < 12)
      fail($sformatf("VOQ %0d saw %0d commands in its one page", voq, command_count[voq]));
  endtask

  // A token depth of exactly one burst at one byte a cycle: every command
  // after the first on a channel must wait for a whole refill. The VOQs
  // start fresh pages, so the commands spread over all eight channels.
  task automatic tokens_one_burst_deep();
    int issued_before[CHANNELS];
    set_tokens_all(16'h0100, 24'h000800);
    #(SETTLE_NS + 200.0);
    foreach (issued_before[p])
      issued_before[p] = channel_commands[p];
    set_eviction(1, 0);
    for (int v = 0; v < 8; v++)
      send_arrival(200 + v, 4096);
    wait_lists_empty();
    wait_all_evicted("tokens one burst deep", 30000.0);
    stop_eviction();
    for (int p = 0; p < CHANNELS; p++) begin
      if (channel_commands[p] - issued_before[p] < 2)
        fail($sformatf("channel %0d issued %0d commands with one burst of tokens, expected two or more", p,
                       channel_commands[p] - issued_before[p]));
    end
    set_tokens_all(16'h4000, 24'h040000);
  endtask

  // Selection against FILL_THRESHOLD, which is compared in two halves of 17
  // bits: none while FILL is below it with the lower half of FILL the
  // larger, and selection once FILL passes 2^26 - 1 with five VOQs at the
  // cap. The class of the given VOQ is at the cap.
  task automatic selection_thresholds(int full_voq);
    longint unsigned low;
    longint unsigned high;
    logic [33:0] threshold;
    longint commands_before;
    realtime start;
    // no dequeue has raced an eviction here, so the lower bound is exact
    qm.fill_bounds(low, high);
    if (low[16:0] == 0)
      fail($sformatf("FILL of %0d gives no threshold with a smaller lower half", low));
    threshold = ((low >> 17) + 1) << 17;
    no_commands = 1;
    set_eviction(1, 32'(threshold));
    wait_core(2000);
    apb_write(REG_FILL_THRESHOLD, 32'hFFFFFFFF);
    #(SETTLE_NS);
    no_commands = 0;
    note($sformatf("no selection at FILL %0d under threshold %0d", low, threshold));

    // four more VOQs of the same class at the cap
    for (int v = full_voq - 2; v <= full_voq + 2; v++) begin
      if (v != full_voq) begin
        for (int i = 0; i < 1030; i++)
          send_arrival(v, 16383);
      end
    end
    wait_lists_empty();
    commands_before = hm.commands;
    set_eviction(1, 32'h03FFFFFF);
    start = $realtime;
    while (hm.commands == commands_before && $realtime - start < 5000.0)
      #(10.0);
    if (hm.commands == commands_before)
      fail("no selection with FILL above a threshold of 2^26 - 1");
    stop_eviction();
  endtask

  task automatic test_limit_cap_registers();
    logic [31:0] value;
    int voq;
    int rates[$];
    longint bounds[$];
    int voqs[$];
    bit aborted;

    // reset values and holes
    check_config_readback();
    for (int a = 0; a < 'h300; a += 4) begin
      if (!kqm_reg_map::exists(a))
        apb_read(a, value);
    end
    apb_read('hFFC, value);
    apb_read(REG_CTRL + 1, value);
    if (value != regs.read(REG_CTRL))
      fail("paddr[1:0] are not ignored");

    // writable bits, and writes to read-only registers ignored
    apb_write(REG_CTRL, 32'hFFFFFFFF);
    apb_write(REG_FILL_THRESHOLD, 32'hA5A5A5A5);
    apb_write(reg_token_rate(3), 32'hFFFF1234);
    apb_write(reg_token_depth(5), 32'hFF654321);
    apb_write(REG_ID, 32'h0);
    apb_write(REG_FILL, 32'h1234);
    apb_write(reg_limit(2), 32'h55);
    check_config_readback();
    apb_write(REG_CTRL, 0);
    apb_write(REG_FILL_THRESHOLD, 32'hFFFFFFFF);
    apb_write(reg_token_rate(3), 16'h4000);
    apb_write(reg_token_depth(5), 24'h040000);

    // byte limits from the divider
    rates = '{1, 0, 7, 1024, 65535, 3, 1000, 2};
    bounds = '{32'hFFFFFFFF, 12345, 1000000, 32'hFFFFFFFF, 32'hFFFFFFFF, 50331645, 999, 33521664};
    for (int c = 0; c < CLASSES; c++)
      set_class(c, rates[c], bounds[c]);
    check_config_readback();
    base_config(0);

    // isolated arrivals give their verdict in the eighth cycle
    expect_isolated_latency = 1;
    for (int i = 0; i < 8; i++) begin
      send_arrival(random_range(0, VOQS - 1), random_range(0, 2000));
      wait_lists_empty();
      wait_core(12);
    end
    expect_isolated_latency = 0;
    if (latency_exact_checks < 8)
      fail("isolated latency was not measured");
    tokens_one_burst_deep();

    // A class with the largest bound at rate 1 is filled to the cap.
    set_class(5, 1, 32'hFFFFFFFF);
    #(SETTLE_NS);
    apb_read(reg_limit(5), value);
    if (value != LIMIT_CAP)
      fail($sformatf("LIMIT[5] %0d, expected the cap %0d", value, LIMIT_CAP));
    voq = 8 * 5 + 3;
    for (int i = 0; i < 1030; i++)
      send_arrival(voq, 16383);
    wait_lists_empty();
    note($sformatf("VOQ %0d holds %0d bytes at the cap", voq, qm.queued[voq]));
    send_arrival(voq, 16383);
    send_arrival(voq, 0);
    wait_lists_empty();
    check_fill("queue at the cap");
    selection_thresholds(voq);
    send_dequeue(voq, 16383);
    send_arrival(voq, 16383);
    send_arrival(voq, 5);
    wait_lists_empty();

    // sojourn saturates at rate 1024
    voq = 8 * 1 + 1;
    set_class(1, 1024, 32'hFFFFFFFF);
    #(SETTLE_NS);
    for (int i = 0; i < 4; i++)
      send_arrival(voq, 16000);
    wait_lists_empty();

    // underflow sets the sticky bit, and W1C clears it
    check_counters("before underflow", 1);
    send_dequeue(voq, 16383);
    wait_lists_empty();
    send_dequeue(voq, 16383);
    send_dequeue(voq, 16383);
    send_dequeue(voq, 16383);
    send_dequeue(voq, 16383);
    wait_lists_empty();
    voqs.delete();
    voqs.push_back(voq);
    probe(voqs);
    if (!qm.underflow)
      fail("the bench did not cause an underflow");

    // A dequeue that underflows and an arrival taken at one edge merge, and
    // the next arrival sees only the merged arrival's bytes.
    voq = 8 * 1 + 5;
    send_arrival(voq, 100);
    wait_lists_empty();
    send_dequeue(voq, 500);
    send_arrival(voq, 300);
    send_arrival(voq, 200);
    wait_lists_empty();
    voqs.delete();
    voqs.push_back(voq);
    probe(voqs);
    check_counters("after underflow", 1);
    apb_access(1, REG_STATUS, 32'h1, value, aborted);
    qm.underflow = 0;
    check_counters("after W1C", 1);
    check_fill("limit_cap_registers");

    divider_after_another_operand();
    tokens_at_each_depth();
    check_fill("token depths");
    check_counters("token depths", 1);
  endtask

  // The dequeue queue reaches its fifth entry only while an arrival waits
  // for its bank long enough for every queued dequeue to wait behind the
  // arrival after it. The arrival first loses its bank to three dequeues,
  // which win from three entries on, and then to a maintenance operation
  // that has lost to arrivals four times. A sweep supplies that operation.
  // With an arrival to bank 0 in every cycle, each sweep operation of bank 0
  // loses four times and then takes a slot, which shows as one cycle of
  // enq_ready low, and the next one of bank 0 comes eight operations later.
  // No port shows the queue's depth. The schedule below was timed against
  // the queue in a simulation that watched it, and with the fifth entry
  // removed the run loses the last dequeue.
  task automatic dequeue_backlog_fifth_entry();
    int held_voq;
    int arrivals[$];
    int bank0_dequeues[$];
    int limit;
    held_voq = 13;
    arrivals = '{8, 16, 24, 40, 48};
    bank0_dequeues = '{64, 72, 80, 88, 96, 104};

    // Rates that let the probe's verdicts show the queued bytes. A sweep
    // starts when now enters a bucket and takes about 1,100 cycles.
    base_config(0);
    while ((ccycle - ts_base_cycle) % 2048 != 40)
      @(negedge clk_core);

    // bytes for every dequeue to take
    foreach (bank0_dequeues[i])
      send_arrival(bank0_dequeues[i], 3000);
    send_arrival(67, 3000);
    send_arrival(68, 3000);
    send_arrival(76, 3000);
    send_arrival(held_voq, 3000);
    wait_lists_empty();

    // bank-0 arrivals until a maintenance operation takes a slot
    for (int i = 0; i < 100; i++)
      send_arrival(512 + 8 * (i % 64), 100);
    limit = 0;
    while (smp_enq_ready && limit < 100) begin
      @(negedge clk_core);
      #0.05;
      limit++;
    end
    if (smp_enq_ready) begin
      fail("no maintenance operation took an arrival's slot within 100 cycles of bank-0 arrivals");
      arr_list.delete();
      arr_list_valid.delete();
      return;
    end

    // From here on each list item goes out in its own cycle. The arrival of
    // VOQ 48 waits for five cycles, and the dequeues of held_voq pile up
    // behind the arrival of held_voq meanwhile.
    arr_list.delete();
    arr_list_valid.delete();
    for (int i = 0; i < 4; i++)
      send_arrival(512 + 8 * i, 100);
    send_arrival(arrivals[0], 500);
    send_arrival(arrivals[1], 500);
    send_arrival_gap();
    send_arrival_gap();
    send_arrival(arrivals[2], 500);
    send_arrival(arrivals[3], 500);
    send_arrival(arrivals[4], 500);
    send_arrival(held_voq, 2000);
    repeat (5)
      send_dequeue_gap();
    for (int i = 0; i < 3; i++)
      send_dequeue(bank0_dequeues[i], 1000);
    send_dequeue(68, 1000);
    send_dequeue(76, 1000);
    for (int i = 3; i < 6; i++)
      send_dequeue(bank0_dequeues[i], 1000);
    repeat (4)
      send_dequeue(held_voq, 1200);
    send_dequeue(67, 1000);
    wait_lists_empty();

    // exact bytes of every VOQ involved
    arrivals.push_back(held_voq);
    arrivals.push_back(67);
    arrivals.push_back(68);
    arrivals.push_back(76);
    foreach (bank0_dequeues[i])
      arrivals.push_back(bank0_dequeues[i]);
    probe(arrivals);
  endtask

  task automatic test_deq_flood_phantom();
    int voqs[$];
    int voq;
    dequeue_backlog_fifth_entry();
    check_counters("dequeue queue at five entries", 1);
    base_config(4);
    for (int c = 0; c < CLASSES; c++)
      set_class(c, 1024, 32'hFFFFFFFF);
    #(SETTLE_NS);
    set_tokens_all(16'h4000, 24'h040000);

    // Dequeue flood on bank 3, with arrivals and evictions on the same bank.
    // The bank-3 queues are filled first so that eviction runs throughout.
    for (int v = 3; v < 512; v += 8)
      send_arrival(v, random_range(2000, 6000));
    wait_lists_empty();
    set_eviction(1, 8000);
    arr_mode = SRC_BANK;
    arr_bank = 3;
    arr_voq_low = 0;
    arr_voq_high = 511;
    arr_len_low = 64;
    arr_len_high = 400;
    deq_mode = SRC_BANK;
    deq_bank = 3;
    deq_voq_low = 0;
    deq_voq_high = 511;
    deq_pct = 90;
    deq_bytes_low = 32;
    deq_bytes_high = 300;
    wait_core(3000);
    quiesce();
    for (int v = 3; v < 512; v += 8)
      voqs.push_back(v);
    probe(voqs);
    note($sformatf("dequeue flood: %0d dequeues, %0d arrivals, %0d commands", dequeues_taken, qm.arrivals, hm.commands));

    // Dequeues right after eviction picks: each VOQ is emptied a few cycles
    // after eviction starts on it, so a late validation would leave phantom
    // off-chip bytes that the probe shows.
    stop_eviction();
    voqs.delete();
    for (int i = 0; i < 64; i++) begin
      voq = 600 + 5 * i;
      voqs.push_back(voq);
      send_arrival(voq, random_range(2100, 5000));
    end
    wait_lists_empty();
    set_eviction(1, 0);
    for (int i = 0; i < 64; i++) begin
      send_dequeue(voqs[i], int'(qm.queued[voqs[i]]));
      for (int d = 0; d < i % 9; d++) begin
        deq_list.push_back('0);
        deq_list_valid.push_back(0);
      end
    end
    wait_lists_empty();
    wait_core(3000);
    probe(voqs);
    stop_eviction();
    foreach (voqs[i]) begin
      if (qm.queued[voqs[i]] != 0)
        fail($sformatf("VOQ %0d holds %0d bytes after its dequeue", voqs[i], qm.queued[voqs[i]]));
    end
    check_fill("deq_flood_phantom");
    check_counters("deq_flood_phantom", 1);
  endtask

  // Each run stands in a process of its own, again to keep each one small.
  bit run_started = 0;
  bit run_done = 0;
  bit run_known = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_known = 1;
      test_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "linerate") begin
      run_known = 1;
      test_linerate();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core_alone") begin
      run_known = 1;
      test_reset_core_alone();
      reset_core_added_steps();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_mem_alone") begin
      run_known = 1;
      test_reset_mem_alone();
      reset_mem_added_steps();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_apb_alone") begin
      run_known = 1;
      test_reset_apb_alone();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_min_crossing") begin
      run_known = 1;
      test_reset_min_crossing();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_min_config") begin
      run_known = 1;
      test_reset_min_config();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wheel_wrap") begin
      run_known = 1;
      test_wheel_wrap();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stale_pick") begin
      run_known = 1;
      test_stale_pick();
      stale_pick_added_steps();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "page_split_tail_word") begin
      run_known = 1;
      test_page_split_tail_word();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "limit_cap_registers") begin
      run_known = 1;
      test_limit_cap_registers();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "deq_flood_phantom") begin
      run_known = 1;
      test_deq_flood_phantom();
      deq_flood_added_steps();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    #1.0;
    if (!run_known) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1;
    end
  end

  //--------------------------------------------------------------------------
  // Main

  // The longest run ends at about 150 us of simulated time.
  realtime watchdog_ns = 300000.0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (voq_class[v])
      voq_class[v] = (v >> 3) % CLASSES;
    push_config(defaults, -SETTLE_NS * 2.0);
    $display("kqm_tb: run %s, clk_core period %0.3f ns", test_name, core_period);

    power_up();
    run_started = 1;
    wait (run_done);

    if (errors == 0 && verdicts_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      if (verdicts_seen == 0)
        $display("BENCH ERROR: no verdict was checked");
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, watchdog_ns);
    $finish;
  end

  //--------------------------------------------------------------------------
  // Engine and register steps

  // Full token buckets at every depth from one burst to 2^19 bytes. A full
  // bucket holds exactly its depth, and a depth of 2^k bytes sets a single
  // bit of the count that the 2,048-byte test reads, so each depth checks
  // one bit of that test on every channel. After a core reset eight VOQs
  // take pages 0 to 7, one on each channel. The depth then comes down one
  // bit at a time, which cuts every full count to the new depth, and each
  // VOQ gets a packet that must be evicted at once.
  task automatic tokens_at_each_depth();
    int voqs[CHANNELS];
    int counts[CHANNELS];
    bit channel_seen[CHANNELS];
    int depth;
    int waited;
    int missing;
    foreach (voqs[i])
      voqs[i] = 64 + i;

    while (completions.size() > 0)
      @(negedge clk_mem);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset before the token depths");
    set_tokens_all(16'hFFFF, 24'(1 << 19));
    set_eviction(1, 0);
    foreach (voqs[i])
      send_arrival(voqs[i], 1000);
    wait_lists_empty();
    wait_all_evicted("first pages of the token depths", 20000.0);
    foreach (voqs[i])
      channel_seen[hm.tail_page[voqs[i]] % CHANNELS] = 1;
    foreach (channel_seen[p]) begin
      if (!channel_seen[p])
        fail($sformatf("no VOQ of the token depth step has its page on channel %0d", p));
    end

    for (int k = 19; k >= 11; k--) begin
      depth = 1 << k;
      if (k < 19) begin
        for (int p = 0; p < CHANNELS; p++)
          apb_write(reg_token_depth(p), 24'(depth));
        #(SETTLE_NS);
      end
      foreach (hm.tokens[p]) begin
        while (hm.tokens[p] < longint'(depth) * 256)
          @(negedge clk_mem);
      end
      repeat (20)
        @(negedge clk_mem);

      foreach (voqs[i]) begin
        counts[i] = command_count[voqs[i]];
        send_arrival(voqs[i], 1000);
      end
      waited = 0;
      missing = CHANNELS;
      while (missing > 0 && waited < 2000) begin
        @(negedge clk_core);
        waited++;
        missing = 0;
        foreach (voqs[i])
          missing += (command_count[voqs[i]] == counts[i]);
      end
      foreach (voqs[i]) begin
        if (command_count[voqs[i]] == counts[i])
          fail($sformatf("VOQ %0d: no command in 2,000 cycles with channel %0d full at a depth of %0d bytes",
                         voqs[i], hm.tail_page[voqs[i]] % CHANNELS, depth));
      end
    end
    note("every channel issued when full at depths of 2^19 down to 2^11 bytes");

    set_tokens_all(16'h4000, 24'h040000);
    wait_all_evicted("token depths", 20000.0);
    stop_eviction();
  endtask

  // The divider takes its divisor at the start of a write. Until then the
  // bus still holds the operand of the access before, here RATE[5] written
  // as 1, while BOUND[6] is written with RATE[6] at 1,000.
  task automatic divider_after_another_operand();
    logic [31:0] value;
    set_class(6, 1000, 5000);
    apb_write(reg_rate(5), 1);
    apb_write(reg_bound(6), 32'hFFFFFFFF);
    apb_read(reg_limit(6), value);
    if (value != regs.read(reg_limit(6)))
      fail($sformatf("LIMIT[6] %0d after RATE[5] was written as 1, expected %0d", value, regs.read(reg_limit(6))));
  endtask

  // A tail word that a memory reset leaves behind. After a core reset VOQ
  // 100 opens a page, which leaves its tail word in the engine. With no
  // tokens VOQ 400's request is taken and waits, and VOQ 404's waits behind
  // it, each in a tail word of its own. Selection stops, a memory reset
  // rolls both back, and when selection runs again VOQ 404, filed five
  // buckets back, goes first, so that VOQ 400 reads its tail word from the
  // memory. Its first command must start a page of its own at offset 0.
  task automatic tail_word_across_memory_reset();
    int open_voq;
    int waiting_voq;
    int older_voq;
    int waiting_at;
    int older_at;
    arrival_t a;
    open_voq = 100;
    waiting_voq = 400;
    older_voq = 404;

    while (completions.size() > 0)
      @(negedge clk_mem);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset before the tail word step");
    set_tokens_all(16'h8000, 24'h040000);
    set_eviction(1, 0);
    send_arrival(open_voq, 1000);
    wait_lists_empty();
    wait_all_evicted("open page of VOQ 100", 20000.0);

    // two requests held by empty token buckets
    set_tokens_all(16'h0000, 24'h000000);
    #(SETTLE_NS + 200.0);
    send_arrival(waiting_voq, 1000);
    wait_lists_empty();
    wait_core(300);
    a.voq = older_voq;
    a.cls = voq_class[a.voq];
    a.length = 1000;
    a.ts = ts_now() - 16'(5 * 2048);
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();
    wait_core(300);
    apb_write(REG_FILL_THRESHOLD, 32'hFFFFFFFF);
    #(SETTLE_NS);
    pulse_resets(0, 1, 0, RESET_MIN_NS);
    wait_core(200);

    command_log.delete();
    log_commands = 1;
    set_tokens_all(16'h8000, 24'h040000);
    set_eviction(1, 0);
    wait_all_evicted("tail word across a memory reset", 20000.0);
    log_commands = 0;
    stop_eviction();
    waiting_at = -1;
    older_at = -1;
    foreach (command_log[i]) begin
      if (command_log[i] == waiting_voq && waiting_at < 0)
        waiting_at = i;
      if (command_log[i] == older_voq && older_at < 0)
        older_at = i;
    end
    if (older_at < 0 || waiting_at < older_at)
      fail($sformatf("VOQ %0d, five buckets older, was not evicted before VOQ %0d after the memory reset", older_voq,
                     waiting_voq));
  endtask

  // A set that meets the waiting clear of its own VOQ while that clear sits
  // at the head of the update queue, in each wheel macro in turn. VOQ 1 of
  // the macro is filed two buckets back with selection held off, and a
  // stream of packets to empty queues of the macro then starts selection
  // and takes its write port in every cycle. The arbiter gives the
  // validation a free bank in each cycle, so the stream never pauses. VOQ 1
  // is picked first and emptied, and its clear waits at the head. With no
  // tokens the VOQ keeps its slot, so nothing marks its word again, and its
  // second packet, stamped as before, files it again in the same cycle
  // while the clear still waits. That set must cancel the clear.
  task automatic set_meets_clear_in_head();
    arrival_t a;
    int waiting;
    int fresh;
    while (completions.size() > 0)
      @(negedge clk_mem);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset before the sets meeting clears");
    set_tokens_all(16'h8000, 24'h040000);
    for (int m = 0; m < 4; m++) begin
      waiting = 256 * m + 1;
      set_eviction(1, 1000);
      for (int p = 0; p < CHANNELS; p++)
        apb_write(reg_token_depth(p), 24'h000000);
      #(SETTLE_NS);
      a.voq = waiting;
      a.cls = voq_class[waiting];
      a.length = 1000;
      a.ts = ts_now() - 16'(2 * 2048);
      arr_list.push_back(pack_arrival(a));
      arr_list_valid.push_back(1);
      arr_mode = SRC_LIST;
      wait_lists_empty();

      // the stream skips bank 1, where the validation of VOQ 1 goes
      fresh = 256 * m + 64;
      for (int i = 0; i < 50; i++) begin
        if (i == 40) begin
          a.length = 500;
          arr_list.push_back(pack_arrival(a));
          arr_list_valid.push_back(1);
        end else begin
          if (fresh % 8 == 1)
            fresh++;
          send_arrival(fresh, 1000);
          fresh++;
        end
      end
      wait_lists_empty();
      wait_core(300);
      for (int p = 0; p < CHANNELS; p++)
        apb_write(reg_token_depth(p), 24'h040000);
      set_eviction(1, 0);
      wait_fill_zero($sformatf("set meeting the clear of VOQ %0d at the head of macro %0d's update queue", waiting, m),
                     20000.0);
    end
    stop_eviction();
  endtask

  // All eight eviction slots in use, each for the first time since a core
  // reset. With selection off, one queue of 2,500 bytes is filed alone in
  // each of wheel words 0 to 7, two buckets back. With no tokens, selection
  // then picks all eight, and each pick moves 2,048 bytes and keeps its
  // slot. The rest of each queue is picked only after its slot is
  // released, which marks its word again, so every queue is evicted whole
  // only if every slot is released when its command has issued.
  task automatic every_slot_in_use();
    arrival_t a;
    while (completions.size() > 0)
      @(negedge clk_mem);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset before every slot in use");
    apb_write(REG_FILL_THRESHOLD, 32'hFFFFFFFF);
    for (int p = 0; p < CHANNELS; p++)
      apb_write(reg_token_depth(p), 24'h000000);
    #(SETTLE_NS);
    for (int w = 0; w < 8; w++) begin
      a.voq = 64 * w + 5;
      a.cls = voq_class[a.voq];
      a.length = 2500;
      a.ts = ts_now() - 16'(2 * 2048);
      arr_list.push_back(pack_arrival(a));
      arr_list_valid.push_back(1);
    end
    arr_mode = SRC_LIST;
    wait_lists_empty();

    set_eviction(1, 0);
    wait_core(500);
    for (int p = 0; p < CHANNELS; p++)
      apb_write(reg_token_depth(p), 24'h040000);
    wait_fill_zero("every slot in use", 20000.0);
    wait_all_evicted("every slot in use", 20000.0);
    stop_eviction();
  endtask

  //--------------------------------------------------------------------------
  // Listed miss, outside the sign-off runs

  initial begin
    wait (run_started);
    if (test_name == "pick_order_restart") begin
      run_known = 1;
      test_pick_order_restart();
      run_done = 1;
    end
  end

  // Selection stopped and started again. A young queue of lane 0 is filed in
  // the current bucket while selection is off. Selection then runs for a few
  // cycles only: an arrival to a queue of lane 1 lifts FILL over the
  // threshold, and a dequeue of as many bytes from a queue of lane 2, sent
  // gap cycles later, takes it back. An old queue of lane 0 is filed five
  // buckets back while selection is off, and selection starts again. The old
  // queue must leave first, because its bucket is the oldest of the lane.
  // The gap grows by one cycle a trial, so that selection stops in each cycle
  // of lane 0's search and read of the young word.
  task automatic restart_trial(int gap);
    int young_voq;
    int old_voq;
    int lift_voq;
    int lower_voq;
    int flush_voq;
    int now_bucket;
    int restart_bucket;
    int young_at;
    int old_at;
    logic [31:0] fill;
    arrival_t a;
    young_voq = 64 + gap;
    old_voq = 128 + gap;
    lift_voq = 300 + gap;
    lower_voq = 600 + gap;
    flush_voq = 800 + gap;

    // Selection stops when the last queue is drained, so a lane can keep its
    // last word, picked empty, until selection runs again. A queue of lane 3
    // alone is drained first, which lets lane 0 drop that word and go idle.
    send_arrival(flush_voq, 1000);
    wait_lists_empty();
    set_eviction(1, 0);
    wait_fill_zero($sformatf("lane 0 idle before trial %0d", gap), 20000.0);
    stop_eviction();

    // early in a bucket period, with the young queue and the bytes to lower FILL
    while ((ccycle - ts_base_cycle) % 2048 != 40)
      @(negedge clk_core);
    now_bucket = int'(ts_now() >> 11);
    send_arrival(lower_voq, 2000);
    send_arrival(young_voq, 500);
    wait_lists_empty();
    #(SETTLE_NS);
    apb_read(REG_FILL, fill);
    set_eviction(1, fill);
    #(SETTLE_NS);

    // selection on for a few cycles
    send_arrival(lift_voq, 1000);
    repeat (gap)
      send_dequeue_gap();
    send_dequeue(lower_voq, 1000);
    wait_lists_empty();
    #(SETTLE_NS);
    if (command_count[young_voq] != 0) begin
      note($sformatf("gap %0d: VOQ %0d picked while selection ran, no order to check", gap, young_voq));
      set_eviction(1, 0);
      wait_fill_zero($sformatf("restart trial with gap %0d", gap), 20000.0);
      stop_eviction();
      return;
    end

    // the older queue, then selection again
    a.voq = old_voq;
    a.cls = voq_class[a.voq];
    a.length = 500;
    a.ts = {5'(now_bucket - 5), 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();
    command_log.delete();
    log_commands = 1;
    restart_bucket = int'(ts_now() >> 11);
    set_eviction(1, 0);
    wait_fill_zero($sformatf("restart trial with gap %0d", gap), 20000.0);
    log_commands = 0;
    stop_eviction();

    young_at = -1;
    old_at = -1;
    foreach (command_log[i]) begin
      if (command_log[i] == young_voq && young_at < 0)
        young_at = i;
      if (command_log[i] == old_voq && old_at < 0)
        old_at = i;
    end
    if (young_at < 0 || old_at < 0)
      fail($sformatf("gap %0d: no command for VOQ %0d or VOQ %0d after selection started again", gap, young_voq, old_voq));
    else if (young_at < old_at)
      fail($sformatf("VOQ %0d of bucket %0d (age %0d) evicted after a VOQ of age %0d, current bucket %0d, selection stopped by a dequeue with gap %0d",
                     old_voq, (now_bucket + 27) % 32, (restart_bucket - now_bucket + 5 + 32) % 32,
                     (restart_bucket - now_bucket + 32) % 32, restart_bucket, gap));
    else
      note($sformatf("gap %0d: VOQ %0d of bucket %0d evicted before VOQ %0d of the current bucket", gap, old_voq,
                     (now_bucket + 27) % 32, young_voq));
  endtask

  task automatic test_pick_order_restart();
    int gaps;
    base_config(0);
    all_classes_capped();
    set_tokens_all(16'h8000, 24'h040000);
    stop_eviction();
    gaps = 8;
    void'($value$plusargs("restart_gaps=%d", gaps));
    for (int gap = 0; gap < gaps; gap++)
      restart_trial(gap);
    check_fill("pick_order_restart");
    check_counters("pick_order_restart", 1);
  endtask

  //--------------------------------------------------------------------------
  // Steps added to the sign-off runs, after the release patches' hunks

  // Steps that follow a run's own. Each starts from a core reset of its own
  // where it needs the time base in step with the bench.
  task automatic reset_core_added_steps();
    next_bucket_stamp_odd_now();
    older_search_across_prefix();
    quiet_between_sweeps();
    check_counters("next-bucket stamp and older-bucket search", 0);
  endtask

  task automatic stale_pick_added_steps();
    swept_bucket_oldest();
    check_fill("bucket being swept");
    check_counters("bucket being swept", 1);
  endtask

  task automatic deq_flood_added_steps();
    base_config(0);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset before the fourth dequeue entry");
    dequeue_backlog_fourth_entry();
    check_counters("dequeue queue at four entries", 1);
    dropped_arrival_before_underflow();
    check_fill("dropped arrivals ahead of underflows");
    check_counters("dropped arrivals ahead of underflows", 1);
  endtask

  task automatic reset_mem_added_steps();
    single_old_completion();
    check_fill("one old completion since the core reset");
    check_counters("one old completion since the core reset", 0);
  endtask

  // Between sweeps the maintenance port must stay quiet. A queue stamped two
  // buckets ahead of now, the bucket that the next sweep will move, is filed
  // late in a period, after that period's sweep, and picked before the next
  // sweep starts. Its head and its wheel bit are then in the same bucket, so
  // the pick moves bytes and STALE_PICKS stays as it was.
  task automatic quiet_between_sweeps();
    arrival_t a;
    logic [31:0] picks_before;
    logic [31:0] picks_after;
    int voq;
    int bucket;
    voq = 0;
    while ((ccycle - ts_base_cycle) % 2048 != 1400)
      @(negedge clk_core);
    bucket = int'((ts_now() >> 11) + 2) % 32;
    apb_read(REG_STALE_PICKS, picks_before);

    a.voq = voq;
    a.cls = voq_class[a.voq];
    a.length = 1000;
    a.ts = {5'(bucket), 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();
    set_eviction(1, 0);
    wait_all_evicted("queue of the bucket that the next sweep moves", 20000.0);
    stop_eviction();
    apb_read(REG_STALE_PICKS, picks_after);
    if (picks_after != picks_before)
      fail($sformatf("STALE_PICKS went from %0d to %0d for VOQ %0d stamped in bucket %0d, between sweeps",
                     picks_before, picks_after, voq, bucket));
  endtask

  // A queue in the bucket being swept is the oldest of all until the sweep
  // reaches it. VOQ 1000 is filed in bucket 25 late in bucket 23, after that
  // period's sweep, and VOQ 1010 in bucket 26. Selection is asked for 300
  // cycles into bucket 24, while the sweep of bucket 25, which comes to VOQ
  // 1000 about 1,000 cycles into the period, has neither moved its head nor
  // merged its word, so VOQ 1000 must be picked first.
  task automatic swept_bucket_oldest();
    arrival_t a;
    int oldest;
    int younger;
    oldest = 1000;
    younger = 1010;
    while (int'(ts_now()) != 23 * 2048 + 1800)
      @(negedge clk_core);

    a.voq = oldest;
    a.cls = voq_class[a.voq];
    a.length = 1000;
    a.ts = {5'd25, 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    a.voq = younger;
    a.cls = voq_class[a.voq];
    a.ts = {5'd26, 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();

    while (int'(ts_now()) != 24 * 2048 + 300)
      @(negedge clk_core);
    first_command_voq = -1;
    set_eviction(1, 0);
    wait_all_evicted("bucket being swept", 20000.0);
    stop_eviction();
    if (first_command_voq != oldest)
      fail($sformatf("first pick was VOQ %0d, expected VOQ %0d of bucket 25 while now is in bucket 24",
                     first_command_voq, oldest));
  endtask

  // The dequeue queue at four entries, the three older ones waiting behind an
  // arrival of their VOQ, so that the fourth leaves first. This is the
  // fifth-entry schedule with one more dequeue of bank 0 ahead of held_voq,
  // which lets the arrival of held_voq be taken a cycle before its dequeues.
  // The fourth VOQ has bit 1 set, and its bank was last read for another
  // VOQ, so a wrong read address shows in the probe. As for the fifth entry,
  // the schedule was timed in a simulation that watched the queue.
  task automatic dequeue_backlog_fourth_entry();
    int held_voq;
    int fourth_voq;
    int arrivals[$];
    int bank0_dequeues[$];
    int limit;
    held_voq = 13;
    fourth_voq = 67;
    arrivals = '{8, 16, 24, 40, 48};
    bank0_dequeues = '{64, 72, 80, 88, 96, 104, 112};

    while ((ccycle - ts_base_cycle) % 2048 != 40)
      @(negedge clk_core);

    foreach (bank0_dequeues[i])
      send_arrival(bank0_dequeues[i], 3000);
    send_arrival(fourth_voq, 3000);
    send_arrival(68, 3000);
    send_arrival(76, 3000);
    send_arrival(held_voq, 3000);
    send_arrival(fourth_voq + 8, 3000);
    wait_lists_empty();

    for (int i = 0; i < 100; i++)
      send_arrival(512 + 8 * (i % 64), 100);
    limit = 0;
    while (smp_enq_ready && limit < 100) begin
      @(negedge clk_core);
      #0.05;
      limit++;
    end
    if (smp_enq_ready) begin
      fail("no maintenance operation took an arrival's slot within 100 cycles of bank-0 arrivals");
      arr_list.delete();
      arr_list_valid.delete();
      return;
    end

    arr_list.delete();
    arr_list_valid.delete();
    for (int i = 0; i < 4; i++)
      send_arrival(512 + 8 * i, 100);
    send_arrival(arrivals[0], 500);
    send_arrival(arrivals[1], 500);
    send_arrival_gap();
    send_arrival_gap();
    send_arrival(arrivals[2], 500);
    send_arrival(arrivals[3], 500);
    send_arrival(arrivals[4], 500);
    send_arrival(held_voq, 2000);
    repeat (5)
      send_dequeue_gap();
    for (int i = 0; i < 3; i++)
      send_dequeue(bank0_dequeues[i], 1000);
    send_dequeue(68, 1000);
    send_dequeue(76, 1000);
    for (int i = 3; i < 7; i++)
      send_dequeue(bank0_dequeues[i], 1000);
    repeat (3)
      send_dequeue(held_voq, 1200);
    send_dequeue(fourth_voq, 1000);
    wait_lists_empty();

    arrivals.push_back(held_voq);
    arrivals.push_back(fourth_voq);
    arrivals.push_back(fourth_voq + 8);
    arrivals.push_back(68);
    arrivals.push_back(76);
    foreach (bank0_dequeues[i])
      arrivals.push_back(bank0_dequeues[i]);
    probe(arrivals);
  endtask

  // Arrival-first pairs whose arrival is dropped and whose dequeue asks for
  // more than the queue holds. The arrival waits one cycle behind a dequeue
  // of another VOQ of its bank, so that the dequeue of its own VOQ, taken a
  // cycle later, goes with it as a pair. Arrival and dequeue alternate on a
  // bank conflict, so the case is built twice and one of the two pairs.
  task automatic dropped_arrival_before_underflow();
    int voqs[$];
    int voq;
    int other;
    set_class(4, 1024, 2500 * 1024);
    #(SETTLE_NS);
    for (int i = 0; i < 2; i++) begin
      voq = 36 + 64 * i;
      other = voq + 8;
      send_arrival(voq, 2000);
      send_arrival(voq, 2000);
      send_arrival(other, 3000);
      wait_lists_empty();
      send_arrival(voq, 100);
      send_dequeue(other, 1000);
      send_dequeue(voq, 5000);
      wait_lists_empty();
      avail[voq] = 0;
      voqs.push_back(voq);
      voqs.push_back(other);
    end
    probe(voqs);
    foreach (voqs[i]) begin
      if (i % 2 == 0 && qm.queued[voqs[i]] != 0)
        fail($sformatf("VOQ %0d holds %0d bytes after a dequeue larger than the queue", voqs[i], qm.queued[voqs[i]]));
    end
  endtask

  // A head stamped in the next bucket is from the last turn of the wheel and
  // is stored two buckets ahead of now. With now in an odd bucket the store
  // must not fall back into the next bucket, whose sweep has already run, or
  // the oldest queue is filed as the youngest. After a core reset at
  // ts_shift 0, now is in bucket 1 from cycle 2,048 and its sweep of bucket 2
  // ends about 1,100 cycles later.
  task automatic next_bucket_stamp_odd_now();
    arrival_t a;
    int oldest;
    int younger;
    oldest = 90;
    younger = 95;
    apb_write(REG_CTRL, 32'h0);
    #(SETTLE_NS);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset at ts_shift 0");
    while (ccycle - ts_base_cycle < 2048 + 1600)
      @(negedge clk_core);

    a.voq = oldest;
    a.cls = voq_class[a.voq];
    a.length = 1000;
    a.ts = {5'd2, 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    a.voq = younger;
    a.cls = voq_class[a.voq];
    a.ts = ts_now();
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();

    // selection once the sweep of bucket 3 is over
    while (ccycle - ts_base_cycle < 4096 + 1400)
      @(negedge clk_core);
    first_command_voq = -1;
    set_eviction(1, 0);
    wait_all_evicted("next-bucket stamp with now in bucket 2", 20000.0);
    stop_eviction();
    if (first_command_voq != oldest)
      fail($sformatf("first pick was VOQ %0d, expected VOQ %0d stamped in the next bucket while now was in bucket 1",
                     first_command_voq, oldest));
  endtask

  // Lane 0 holds queues in buckets 13 and 27 only, both older than now, so
  // its search for the oldest older bucket must carry bucket 13 past the
  // middle of its prefix OR to bucket 27. Run with now in bucket 2 to 10,
  // after a core reset at ts_shift 0 and with every queue evicted.
  task automatic older_search_across_prefix();
    arrival_t a;
    int oldest;
    int younger;
    int now_bucket;
    oldest = 100;
    younger = 110;
    now_bucket = int'(ts_now() >> 11);
    if (now_bucket < 2 || now_bucket > 10) begin
      fail($sformatf("older-bucket search step started with now in bucket %0d", now_bucket));
      return;
    end

    a.voq = oldest;
    a.cls = voq_class[a.voq];
    a.length = 1000;
    a.ts = {5'd13, 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    a.voq = younger;
    a.cls = voq_class[a.voq];
    a.ts = {5'd27, 11'(random_range(0, 2047))};
    arr_list.push_back(pack_arrival(a));
    arr_list_valid.push_back(1);
    arr_mode = SRC_LIST;
    wait_lists_empty();

    first_command_voq = -1;
    set_eviction(1, 0);
    wait_all_evicted("buckets 13 and 27 of lane 0", 20000.0);
    stop_eviction();
    if (first_command_voq != oldest)
      fail($sformatf("first pick was VOQ %0d, expected VOQ %0d of bucket 13 before bucket 27, now in bucket %0d",
                     first_command_voq, oldest, now_bucket));
  endtask

  // An odd OLD_COMPLETIONS count. After a core reset a single command is
  // issued and its completion held back over a memory reset, so the one
  // slot return of an earlier epoch must read as exactly 1. The other
  // steps leave even counts since the core reset, which would hide a lost
  // bit 0 of the count.
  task automatic single_old_completion();
    logic [31:0] value;
    longint expected;
    int voq;
    int limit;
    voq = 300;

    while (completions.size() > 0)
      @(negedge clk_mem);
    pulse_resets(1, 0, 0, RESET_MIN_NS);
    wait_clear("core reset before the single old completion");
    cpl_delay_low = 1000;
    cpl_delay_high = 1000;
    set_tokens_all(16'h8000, 24'h040000);
    set_eviction(1, 0);
    send_arrival(voq, 1000);
    wait_lists_empty();
    wait_all_evicted("single command before a memory reset", 20000.0);
    if (completions.size() != 1)
      fail($sformatf("%0d completions owed before the memory reset, expected 1", completions.size()));

    pulse_resets(0, 1, 0, RESET_MIN_NS);
    cpl_delay_low = 20;
    cpl_delay_high = 300;
    stop_eviction();
    limit = 0;
    while (completions.size() > 0 && limit < 5000) begin
      @(negedge clk_mem);
      limit++;
    end
    if (completions.size() > 0)
      fail("the completion held over the memory reset was never returned");
    #(SETTLE_NS);
    expected = old_completions_sent - old_at_core_reset;
    if (expected != 1)
      fail($sformatf("%0d old completions returned since the core reset, expected 1", expected));
    apb_read(REG_OLD_COMPLETIONS, value);
    if (value != 32'(expected))
      fail($sformatf("OLD_COMPLETIONS %0d after one slot return of an earlier epoch since the core reset, expected %0d",
                     value, expected));
  endtask

endmodule
