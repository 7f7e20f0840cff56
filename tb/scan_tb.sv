// Scan shift testbench on the routed netlist: every chain's length and parity

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAIN_LENGTH, CHAIN_PARITY and CHAIN_DOMAIN from the layout's chain list
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam real STROBE_BEFORE_EDGE = 1.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real SETTLE_TIME = 50.0;
  localparam int MARGIN = 32;
  localparam int PATTERNS = 3;

  logic        clk_core = 1'b0;
  logic        clk_mem = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_mem_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         enq_ready;
  wire         verdict_valid;
  wire  [15:0] verdict_data;
  wire         evict_valid;
  wire  [63:0] evict_cmd;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  kimbolton_qm u_dut (
    .clk_core      (clk_core),
    .clk_mem       (clk_mem),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_mem_n     (rst_mem_n),
    .presetn       (presetn),
    .enq_valid     (1'b0),
    .enq_desc      (64'd0),
    .enq_ready     (enq_ready),
    .deq_valid     (1'b0),
    .deq_event     (48'd0),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .evict_valid   (evict_valid),
    .evict_cmd     (evict_cmd),
    .evict_ready   (1'b0),
    .cpl_valid     (1'b0),
    .cpl_data      (32'd0),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PLL and APB clocks
  // The PLL clocks run through the whole shift, because each controller's
  // synchronizer needs them to see scan_en high and keep its capture gate shut.
  always #(1.111 / 2.0) clk_core = !clk_core;
  always #(1.25 / 2.0) clk_mem = !clk_mem;

  initial begin
    #1.7;
    forever #5.0 pclk = !pclk;
  end

  // Expected chains. The bad-input run expects one chain a flip-flop longer
  // than listed.
  int expected_length [CHAINS];
  bit expected_parity [CHAINS];

  function automatic void load_expected();
    int chain;
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = CHAIN_LENGTH[c];
      expected_parity[c] = CHAIN_PARITY[c];
    end
    if ($value$plusargs("longer_chain=%d", chain)) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "longer_chain=%0d names no chain", chain);
      end
      expected_length[chain]++;
      $display("chain %0d is expected with length %0d instead of %0d", chain, expected_length[chain], CHAIN_LENGTH[chain]);
    end
  endfunction

  // Stimulus
  // Each pattern runs for the longest chain plus a margin. The walking one
  // and walking zero sit at a cycle of their own in each chain, so that only
  // the true length can line up the output with the input.
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] observed [$];

  function automatic logic [CHAINS-1:0] pattern_bits(int cycle, int span);
    logic [CHAINS-1:0] bits;
    int pattern;
    int step;
    pattern = cycle / span;
    step = cycle % span;
    for (int c = 0; c < CHAINS; c++) begin
      case (pattern)
        0: bits[c] = (step == c);
        1: bits[c] = (step != c);
        default: bits[c] = 1'($urandom);
      endcase
    end
    return bits;
  endfunction

  // One shift cycle: scan_in changes with the falling edge, and both ports
  // are strobed just before the rising edge.
  task automatic shift_cycle(logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(SCAN_PERIOD / 2.0 - STROBE_BEFORE_EDGE);
    applied.push_back(scan_in);
    observed.push_back(scan_out);
    #(STROBE_BEFORE_EDGE);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // Shortest lag and parity at which the output repeats the input in every
  // later cycle, or 0 when none does
  function automatic int measure(int chain, output bit parity);
    int cycles;
    bit fits;
    cycles = applied.size();
    for (int lag = 1; lag <= cycles - MARGIN; lag++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        fits = 1'b1;
        for (int t = lag; t < cycles && fits; t++) begin
          fits = (observed[t][chain] === (applied[t - lag][chain] ^ inverted[0]));
        end
        if (fits) begin
          parity = inverted[0];
          return lag;
        end
      end
    end
    parity = 1'b0;
    return 0;
  endfunction

  function automatic int mismatches(int chain, int lag, bit parity);
    int count = 0;
    for (int t = lag; t < applied.size(); t++) begin
      if (observed[t][chain] !== (applied[t - lag][chain] ^ parity)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Test
  initial begin
    int longest;
    int span;
    int failures;
    int length;
    bit parity;
    int missed;
    bit pass;

    if (LISTED_CHAINS != CHAINS) begin
      $display("BENCH FAIL: the chain list has %0d chains, the block has %0d scan ports", LISTED_CHAINS, CHAINS);
      $fatal(1, "chain list does not match the scan ports");
    end
    load_expected();

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (expected_length[c] > longest) ? expected_length[c] : longest;
    end
    span = longest + MARGIN;

    // Initial reset in shift mode, then every reset held inactive
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    presetn = 1'b1;
    #(SETTLE_TIME);

    // Walking one, walking zero and random bits through all chains at once
    for (int cycle = 0; cycle < PATTERNS * span; cycle++) begin
      shift_cycle(pattern_bits(cycle, span));
    end
    $display("%0d shift cycles at %.0f ns, longest chain expected %0d", applied.size(), SCAN_PERIOD, longest);

    // Results per chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = measure(c, parity);
      missed = mismatches(c, expected_length[c], expected_parity[c]);
      pass = (length == expected_length[c]) && (parity == expected_parity[c]) && (missed == 0);
      failures += !pass;
      $display("chain %2d (%s) measured length %3d parity %0d, expected %3d parity %0d, %0d mismatches: %s",
               c, CHAIN_DOMAIN[c], length, parity, expected_length[c], expected_parity[c], missed,
               pass ? "PASS" : "FAIL");
    end

    if (failures > 0) begin
      $display("BENCH FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog at %.0f ns", $realtime);
    $fatal(1, "scan shift bench did not finish");
  end

endmodule
