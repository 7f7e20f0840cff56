// Four-state reset testbench of kimbolton_qm

module xprop_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real CORE_PERIOD = 1.111;
  localparam real MEM_PERIOD = 1.25;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int CLEAR_CYCLES = 128;
  localparam int CLEAR_DEADLINE = 160;
  localparam int VERDICT_DEADLINE = 64;
  localparam int DIVIDE_WAITS = 40;
  localparam int SNAPSHOT_WAIT = 700;
  localparam logic [31:0] LIMIT_CAP = 32'd16760832;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n;
  logic rst_mem_n;
  logic presetn;

  logic        enq_valid = 1'b0;
  logic [63:0] enq_desc = '0;
  wire         enq_ready;
  logic        deq_valid = 1'b0;
  logic [47:0] deq_event = '0;
  wire         verdict_valid;
  wire  [15:0] verdict_data;

  wire         evict_valid;
  wire  [63:0] evict_cmd;
  logic        evict_ready = 1'b1;
  logic        cpl_valid = 1'b0;
  logic [31:0] cpl_data = '0;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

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

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $error("BENCH FAIL %s", message);
    end
  endfunction

  // Clocks, functional mode, scan_clk held low
  initial begin
    #0.2;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.45;
    forever begin
      #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(APB_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  // Core domain outputs
  // enq_ready is low from the first edge after rst_core_n falls until the
  // clear is over, verdict_data is zero whenever verdict_valid is low, and
  // nothing is unknown once the checks are on.
  bit core_checking = 1'b0;
  bit expect_not_ready = 1'b0;
  int core_cycle = 0;
  int accepted [$];
  int verdicts = 0;
  int longest_latency = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (core_checking && verdict_valid === 1'b1) begin
      verdicts++;
      if (accepted.size() == 0) begin
        fail($sformatf("verdict at core cycle %0d with no descriptor accepted", core_cycle));
      end else begin
        int latency;

        latency = core_cycle - 1 - accepted.pop_front();
        if (latency > longest_latency) begin
          longest_latency = latency;
        end
        if (verdict_data !== 16'h0000) begin
          fail($sformatf("verdict_data %h at core cycle %0d, expected an admitted arrival with sojourn 0", verdict_data, core_cycle));
        end
      end
    end
    if (core_checking && enq_valid === 1'b1 && enq_ready === 1'b1) begin
      accepted.push_back(core_cycle);
    end
  end

  always @(negedge clk_core) begin
    if (core_checking) begin
      if ($isunknown(enq_ready)) begin
        fail($sformatf("enq_ready is %b at %.3f ns", enq_ready, $realtime));
      end else if (expect_not_ready && enq_ready) begin
        fail($sformatf("enq_ready is high at %.3f ns during the core reset or clear", $realtime));
      end
      if ($isunknown(verdict_valid)) begin
        fail($sformatf("verdict_valid is %b at %.3f ns", verdict_valid, $realtime));
      end else if (!verdict_valid && verdict_data !== 16'h0000) begin
        fail($sformatf("verdict_data is %h with verdict_valid low at %.3f ns", verdict_data, $realtime));
      end else if ($isunknown(verdict_data)) begin
        fail($sformatf("verdict_data is %h at %.3f ns", verdict_data, $realtime));
      end
      if (accepted.size() > 0 && core_cycle - accepted[0] > VERDICT_DEADLINE) begin
        fail($sformatf("no verdict %0d core cycles after the descriptor accepted at cycle %0d", VERDICT_DEADLINE, accepted[0]));
        void'(accepted.pop_front());
      end
    end
  end

  // Memory domain outputs
  // Eviction stays disabled in this bench, so evict_valid is low throughout.
  bit mem_checking = 1'b0;

  always @(negedge clk_mem) begin
    if (mem_checking && evict_valid !== 1'b0) begin
      fail($sformatf("evict_valid is %b at %.3f ns with eviction disabled", evict_valid, $realtime));
    end
  end

  // APB outputs
  bit apb_checking = 1'b0;

  always @(negedge pclk) begin
    if (apb_checking) begin
      if ($isunknown(pready)) begin
        fail($sformatf("pready is %b at %.3f ns", pready, $realtime));
      end
      if ($isunknown(pslverr)) begin
        fail($sformatf("pslverr is %b at %.3f ns", pslverr, $realtime));
      end
    end
  end

  // APB transfers
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] write_data, int wait_limit,
                            output logic [31:0] read_data, output logic error);
    int waits;

    @(posedge pclk);
    #0.1;
    paddr = address;
    pwrite = write;
    pwdata = write_data;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if ($isunknown(pready)) begin
        fail($sformatf("pready is %b in the access to %h", pready, address));
        break;
      end
      if (pready) begin
        break;
      end
      waits++;
      if (waits > wait_limit) begin
        fail($sformatf("access to %h waited more than %0d cycles", address, wait_limit));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    #0.1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, int wait_limit);
    logic [31:0] unused;
    logic        error;

    apb_access(1'b1, address, data, wait_limit, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write to %h gave pslverr %b", address, error));
    end
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic expected_error, string name);
    logic [31:0] data;
    logic        error;

    apb_access(1'b0, address, '0, 0, data, error);
    if ($isunknown(data)) begin
      fail($sformatf("%s at %h reads %h", name, address, data));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s at %h reads %h, expected %h under mask %h", name, address, data, expected, mask));
    end
    if (error !== expected_error) begin
      fail($sformatf("%s at %h gave pslverr %b", name, address, error));
    end
  endtask

  // Reset values of every register
  task automatic check_registers(string when);
    apb_check(12'h000, 32'h4B514D01, '1, 1'b0, "ID");
    apb_check(12'h004, 32'h0, '1, 1'b0, "CTRL");
    apb_check(12'h008, 32'hFFFFFFFF, '1, 1'b0, "FILL_THRESHOLD");
    apb_check(12'h00C, 32'h0, 32'h0000_0301, 1'b0, "STATUS");
    apb_check(12'h010, 32'h0, '1, 1'b0, "DROPS");
    apb_check(12'h014, 32'h0, '1, 1'b0, "DEQ_DISCARDS");
    apb_check(12'h018, 32'h0, '1, 1'b0, "STALE_PICKS");
    apb_check(12'h01C, 32'h0, '1, 1'b0, "OLD_COMPLETIONS");
    apb_check(12'h020, 32'h0, '1, 1'b0, "FILL");
    apb_check(12'h024, 32'h0, '1, 1'b0, "COMMANDS");
    for (int c = 0; c < 8; c++) begin
      apb_check(12'h100 + 12'(16 * c), 32'h0, '1, 1'b0, $sformatf("RATE[%0d]", c));
      apb_check(12'h104 + 12'(16 * c), 32'h0, '1, 1'b0, $sformatf("BOUND[%0d]", c));
      apb_check(12'h108 + 12'(16 * c), LIMIT_CAP, '1, 1'b0, $sformatf("LIMIT[%0d]", c));
    end
    for (int p = 0; p < 8; p++) begin
      apb_check(12'h200 + 12'(8 * p), 32'h100, '1, 1'b0, $sformatf("TOKEN_RATE[%0d]", p));
      apb_check(12'h204 + 12'(8 * p), 32'h2000, '1, 1'b0, $sformatf("TOKEN_DEPTH[%0d]", p));
    end
    apb_check(12'h028, 32'h0, '1, 1'b1, "unused address");
    apb_check(12'h300, 32'h0, '1, 1'b1, "unused address");
    $display("registers read %s", when);
  endtask

  // Traffic
  // Arrivals go to eight VOQs in eight different banks, and the dequeues
  // empty them again, so every counter returns to its reset value.
  task automatic send_arrivals(int count);
    int sent;
    int start;

    sent = 0;
    start = core_cycle;
    while (sent < count) begin
      if (core_cycle - start > 4 * count + CLEAR_DEADLINE) begin
        fail($sformatf("only %0d of %0d arrivals taken in %0d core cycles", sent, count, core_cycle - start));
        break;
      end
      @(negedge clk_core);
      enq_desc = '0;
      enq_desc[9:0] = 10'(sent % 8);
      enq_desc[12:10] = 3'(sent % 8);
      enq_desc[26:13] = 14'(64 + sent);
      enq_valid = 1'b1;
      @(posedge clk_core);
      if (enq_ready === 1'b1) begin
        sent++;
      end
    end
    @(negedge clk_core);
    enq_valid = 1'b0;
    enq_desc = '0;
  endtask

  task automatic send_dequeues(int count);
    for (int sent = 0; sent < count; sent++) begin
      @(negedge clk_core);
      deq_event = '0;
      deq_event[9:0] = 10'(sent % 8);
      deq_event[23:10] = 14'(64 + sent);
      deq_valid = 1'b1;
    end
    @(negedge clk_core);
    deq_valid = 1'b0;
    deq_event = '0;
  endtask

  task automatic wait_verdicts();
    repeat (VERDICT_DEADLINE + 8) @(posedge clk_core);
    if (accepted.size() != 0) begin
      fail($sformatf("%0d accepted descriptors without a verdict", accepted.size()));
    end
  endtask

  // Core reset and clear
  // An arrival is offered from the release on and must be taken in the first
  // cycle after the clear.
  task automatic core_release(string name);
    int release_cycle;
    int ready_cycle;

    release_cycle = core_cycle;
    rst_core_n = 1'b1;
    enq_desc = '0;
    enq_valid = 1'b1;
    while (core_cycle < release_cycle + CLEAR_CYCLES) begin
      @(posedge clk_core);
    end
    #0.1;
    expect_not_ready = 1'b0;

    ready_cycle = -1;
    while (core_cycle <= release_cycle + CLEAR_DEADLINE) begin
      @(posedge clk_core);
      if (enq_ready === 1'b1) begin
        ready_cycle = core_cycle;
        break;
      end
    end
    #0.1;
    enq_valid = 1'b0;
    if (ready_cycle < 0) begin
      fail($sformatf("enq_ready still low %0d core cycles after %s", CLEAR_DEADLINE, name));
    end else begin
      $display("enq_ready high %0d core cycles after %s", ready_cycle - 1 - release_cycle, name);
    end
  endtask

  // Resets
  // Each starts unknown and falls before the first clock edge, so that no
  // edge sees an unknown reset, and is held for the specification's minimum
  // length. A reset named by +skip_reset= is held high instead, which must
  // make the bench fail.
  string skip_reset = "";

  task automatic assert_resets(bit core, bit mem, bit apb);
    if (core) begin
      rst_core_n = (skip_reset == "core");
    end
    if (mem) begin
      rst_mem_n = (skip_reset == "mem");
    end
    if (apb) begin
      presetn = (skip_reset == "apb");
    end
  endtask

  initial begin
    if ($value$plusargs("skip_reset=%s", skip_reset)) begin
      $display("reset %s is never asserted", skip_reset);
    end

    // All three resets together, from an unknown state
    #0.1;
    assert_resets(1'b1, 1'b1, 1'b1);
    fork
      begin
        @(posedge clk_core);
        #0.1;
        core_checking = 1'b1;
        expect_not_ready = 1'b1;
      end
      begin
        @(posedge clk_mem);
        #0.1;
        mem_checking = 1'b1;
      end
    join_none
    #(RESET_LENGTH);
    rst_mem_n = 1'b1;
    presetn = 1'b1;
    fork
      begin
        apb_checking = 1'b1;
        apb_check(12'h000, 32'h4B514D01, '1, 1'b0, "ID in the first pclk cycle after presetn");
      end
    join_none
    core_release("the release of all resets");

    // Traffic, then every register
    send_arrivals(16);
    wait_verdicts();
    send_dequeues(16);
    #(SNAPSHOT_WAIT);
    check_registers("after all resets");

    // Configuration that presetn must undo
    apb_write(12'h004, 32'h0000_0400, 0);
    apb_write(12'h008, 32'h0001_0000, 0);
    apb_write(12'h104, 32'd1000, DIVIDE_WAITS);
    apb_write(12'h100, 32'd3, DIVIDE_WAITS);
    apb_check(12'h004, 32'h0000_0400, '1, 1'b0, "CTRL");
    apb_check(12'h008, 32'h0001_0000, '1, 1'b0, "FILL_THRESHOLD");
    apb_check(12'h108, 32'd333, '1, 1'b0, "LIMIT[0]");

    // presetn alone
    #10.0;
    assert_resets(1'b0, 1'b0, 1'b1);
    #(RESET_LENGTH);
    presetn = 1'b1;
    apb_check(12'h000, 32'h4B514D01, '1, 1'b0, "ID in the first pclk cycle after presetn");
    #(SNAPSHOT_WAIT);
    check_registers("after presetn alone");

    // rst_mem_n alone, with traffic after it
    #10.0;
    assert_resets(1'b0, 1'b1, 1'b0);
    #(RESET_LENGTH);
    rst_mem_n = 1'b1;
    #(SNAPSHOT_WAIT);
    send_arrivals(8);
    wait_verdicts();
    send_dequeues(8);

    // rst_core_n alone, with traffic after it
    #10.0;
    @(posedge clk_core);
    #0.1;
    assert_resets(1'b1, 1'b0, 1'b0);
    @(posedge clk_core);
    #0.1;
    expect_not_ready = 1'b1;
    #(RESET_LENGTH);
    core_release("the release of rst_core_n");
    send_arrivals(8);
    wait_verdicts();
    send_dequeues(8);
    #(SNAPSHOT_WAIT);
    check_registers("after rst_core_n alone");

    $display("%0d verdicts, longest latency %0d core cycles", verdicts, longest_latency);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "four-state reset checks failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog at %.0f ns", $realtime);
    $fatal(1, "four-state bench did not finish");
  end

endmodule
