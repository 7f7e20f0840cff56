// APB register bank. Writes to the configuration registers land in a bank on
// a clock gate that only writes open. A write to RATE or BOUND first runs the
// byte-limit divider with pready low and then commits the operand and the
// new LIMIT at one edge. Each destination domain gets the configuration as
// one set through its own bus crossing after every write to it, and the
// status counters come back as snapshots through two more crossings that run
// continuously.

module apb_regs
  import kqm_pkg::*;
(
  input  logic                  pclk,
  input  logic                  prst_n,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_stat_rst_n,
  output logic [8*LIMIT_W-1:0]  cfg_limit,
  output logic [8*RATE_W-1:0]   cfg_rate,
  output logic                  cfg_evict_enable,
  output logic [31:0]           cfg_fill_threshold,
  output logic [3:0]            cfg_ts_shift,
  input  logic [31:0]           st_drops,
  input  logic [31:0]           st_deq_discards,
  input  logic [31:0]           st_underflows,
  input  logic [31:0]           st_stale_picks,
  input  logic [31:0]           st_sweep_lates,
  input  logic [FILL_W-1:0]     st_fill,
  input  logic                  st_clearing,

  input  logic                  mem_clk,
  input  logic                  mem_rst_n,
  output logic [8*16-1:0]       cfg_token_rate,
  output logic [8*24-1:0]       cfg_token_depth,
  input  logic [31:0]           st_old_completions,
  input  logic [31:0]           st_commands,
  input  logic                  st_mem_init
);

  localparam logic [31:0] BLOCK_ID = 32'h4B51_4D01;
  localparam logic [15:0] TOKEN_RATE_RESET = 16'h0100;
  localparam logic [23:0] TOKEN_DEPTH_RESET = 24'h00_2000;

  // Address decode
  logic       setup;
  logic       access_done;
  logic       sel_id;
  logic       sel_ctrl;
  logic       sel_threshold;
  logic       sel_status;
  logic       sel_counter;
  logic       sel_class;
  logic       sel_rate;
  logic       sel_bound;
  logic       sel_limit;
  logic       sel_channel;
  logic       sel_token_rate;
  logic       sel_token_depth;
  logic       addr_valid;
  logic [2:0] class_index;
  logic [2:0] channel_index;

  assign setup = psel && !penable;
  assign access_done = psel && penable && pready;

  assign sel_id = paddr[11:2] == 10'h000;
  assign sel_ctrl = paddr[11:2] == 10'h001;
  assign sel_threshold = paddr[11:2] == 10'h002;
  assign sel_status = paddr[11:2] == 10'h003;
  assign sel_counter = paddr[11:2] >= 10'h004 && paddr[11:2] <= 10'h009;
  assign sel_class = paddr[11:7] == 5'b00010;
  assign sel_rate = sel_class && paddr[3:2] == 2'd0;
  assign sel_bound = sel_class && paddr[3:2] == 2'd1;
  assign sel_limit = sel_class && paddr[3:2] == 2'd2;
  assign sel_channel = paddr[11:6] == 6'b001000;
  assign sel_token_rate = sel_channel && !paddr[2];
  assign sel_token_depth = sel_channel && paddr[2];
  assign addr_valid = sel_id || sel_ctrl || sel_threshold || sel_status || sel_counter || sel_rate || sel_bound || sel_limit || sel_channel;
  assign class_index = paddr[6:4];
  assign channel_index = paddr[5:3];

  // Configuration bank
  logic                evict_enable;
  logic [3:0]          ts_shift;
  logic [31:0]         fill_threshold;
  logic [RATE_W-1:0]   rate [8];
  logic [31:0]         bound [8];
  logic [LIMIT_W-1:0]  limit [8];
  logic [15:0]         token_rate [8];
  logic [23:0]         token_depth [8];

  logic                write_done;
  logic                write_core;
  logic                write_mem;
  logic                bank_en;
  logic                bank_clk;
  logic                div_start;
  logic                div_busy;
  logic [LIMIT_W-1:0]  div_limit;

  assign write_done = access_done && pwrite;
  assign write_core = write_done && (sel_ctrl || sel_threshold || sel_rate || sel_bound);
  assign write_mem = write_done && sel_channel;
  assign bank_en = write_core || write_mem || !prst_n;

  clk_gate u_bank_gate (
    .clk     (pclk),
    .en      (bank_en),
    .test_en (1'b0),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!prst_n) begin
      evict_enable <= 1'b0;
      ts_shift <= '0;
      fill_threshold <= '1;
      for (int i = 0; i < 8; i++) begin
        rate[i] <= '0;
        bound[i] <= '0;
        limit[i] <= LIMIT_W'(LIMIT_CAP);
        token_rate[i] <= TOKEN_RATE_RESET;
        token_depth[i] <= TOKEN_DEPTH_RESET;
      end
    end else begin
      if (write_core && sel_ctrl) begin
        evict_enable <= pwdata[0];
        ts_shift <= pwdata[11:8];
      end
      if (write_core && sel_threshold) begin
        fill_threshold <= pwdata;
      end
      if (write_core && sel_rate) begin
        rate[class_index] <= pwdata[RATE_W-1:0];
      end
      if (write_core && sel_bound) begin
        bound[class_index] <= pwdata;
      end
      if (write_core && (sel_rate || sel_bound)) begin
        limit[class_index] <= div_limit;
      end
      if (write_mem && sel_token_rate) begin
        token_rate[channel_index] <= pwdata[15:0];
      end
      if (write_mem && sel_token_depth) begin
        token_depth[channel_index] <= pwdata[23:0];
      end
    end
  end

  // The divider starts in the setup phase with the written operand in place
  // of the stored one, and holds pready low until its quotient is ready.
  assign div_start = setup && pwrite && (sel_rate || sel_bound);

  apb_limit_div u_limit_div (
    .clk   (pclk),
    .rst_n (prst_n),
    .start (div_start),
    .bound (sel_bound ? pwdata : bound[class_index]),
    .rate  (sel_rate ? pwdata[RATE_W-1:0] : rate[class_index]),
    .busy  (div_busy),
    .limit (div_limit)
  );

  assign pready = !div_busy;

  // Configuration crossings
  localparam int CORE_CFG_W = 1 + 4 + 32 + 8*RATE_W + 8*LIMIT_W;
  localparam int MEM_CFG_W = 8*16 + 8*24;
  localparam logic [CORE_CFG_W-1:0] CORE_CFG_RESET = {1'b0, 4'd0, 32'hFFFF_FFFF, {8{RATE_W'(0)}}, {8{LIMIT_W'(LIMIT_CAP)}}};
  localparam logic [MEM_CFG_W-1:0] MEM_CFG_RESET = {{8{TOKEN_RATE_RESET}}, {8{TOKEN_DEPTH_RESET}}};

  logic [8*RATE_W-1:0]  rate_bus;
  logic [8*LIMIT_W-1:0] limit_bus;
  logic [8*16-1:0]      token_rate_bus;
  logic [8*24-1:0]      token_depth_bus;

  for (genvar i = 0; i < 8; i++) begin : g_bus
    assign rate_bus[RATE_W*i +: RATE_W] = rate[i];
    assign limit_bus[LIMIT_W*i +: LIMIT_W] = limit[i];
    assign token_rate_bus[16*i +: 16] = token_rate[i];
    assign token_depth_bus[24*i +: 24] = token_depth[i];
  end

  // A memory reset returns the memory shadow to its reset value, so the set
  // is sent again once the reset has ended. The core shadow is reset only
  // with the registers, by presetn.
  logic core_dirty;
  logic core_busy;
  logic mem_dirty;
  logic mem_busy;
  logic mem_running;

  sync_bit u_mem_reset_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (mem_rst_n),
    .q     (mem_running)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      core_dirty <= 1'b1;
    end else if (write_core) begin
      core_dirty <= 1'b1;
    end else if (!core_busy) begin
      core_dirty <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      mem_dirty <= 1'b1;
    end else if (write_mem || !mem_running) begin
      mem_dirty <= 1'b1;
    end else if (!mem_busy) begin
      mem_dirty <= 1'b0;
    end
  end

  cdc_bus #(
    .WIDTH       (CORE_CFG_W),
    .RESET_VALUE (CORE_CFG_RESET)
  ) u_core_cfg (
    .src_clk    (pclk),
    .src_rst_n  (prst_n),
    .src_start  (core_dirty),
    .src_data   ({evict_enable, ts_shift, fill_threshold, rate_bus, limit_bus}),
    .src_busy   (core_busy),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_stat_rst_n),
    .dst_data   ({cfg_evict_enable, cfg_ts_shift, cfg_fill_threshold, cfg_rate, cfg_limit}),
    .dst_update ()
  );

  cdc_bus #(
    .WIDTH       (MEM_CFG_W),
    .RESET_VALUE (MEM_CFG_RESET)
  ) u_mem_cfg (
    .src_clk    (pclk),
    .src_rst_n  (prst_n),
    .src_start  (mem_dirty),
    .src_data   ({token_rate_bus, token_depth_bus}),
    .src_busy   (mem_busy),
    .dst_clk    (mem_clk),
    .dst_rst_n  (mem_rst_n),
    .dst_data   ({cfg_token_rate, cfg_token_depth}),
    .dst_update ()
  );

  // Status snapshots
  localparam int CORE_ST_W = 6*32 + 1;
  localparam int MEM_ST_W = 2*32 + 1;

  logic [31:0] fill_saturated;
  logic [31:0] drops;
  logic [31:0] deq_discards;
  logic [31:0] stale_picks;
  logic [31:0] fill_snapshot;
  logic [31:0] underflows;
  logic [31:0] sweep_lates;
  logic        core_clearing;
  logic        core_update;
  logic [31:0] old_completions;
  logic [31:0] commands;
  logic        mem_init;

  assign fill_saturated = (|st_fill[FILL_W-1:32]) ? '1 : st_fill[31:0];

  // The clear flag also covers the reset itself, while the clear waits.
  cdc_bus #(
    .WIDTH (CORE_ST_W)
  ) u_core_status (
    .src_clk    (core_clk),
    .src_rst_n  (core_stat_rst_n),
    .src_start  (1'b1),
    .src_data   ({st_drops, st_deq_discards, st_stale_picks, fill_saturated, st_underflows, st_sweep_lates, st_clearing || !core_rst_n}),
    .src_busy   (),
    .dst_clk    (pclk),
    .dst_rst_n  (prst_n),
    .dst_data   ({drops, deq_discards, stale_picks, fill_snapshot, underflows, sweep_lates, core_clearing}),
    .dst_update (core_update)
  );

  cdc_bus #(
    .WIDTH (MEM_ST_W)
  ) u_mem_status (
    .src_clk    (mem_clk),
    .src_rst_n  (mem_rst_n),
    .src_start  (1'b1),
    .src_data   ({st_old_completions, st_commands, st_mem_init}),
    .src_busy   (),
    .dst_clk    (pclk),
    .dst_rst_n  (prst_n),
    .dst_data   ({old_completions, commands, mem_init}),
    .dst_update ()
  );

  // Sticky error bits, set when a new snapshot shows a changed count. A count
  // that a core reset has returned to zero sets nothing.
  logic        core_update_q;
  logic [31:0] underflows_seen;
  logic [31:0] sweep_lates_seen;
  logic        deq_underflow;
  logic        sweep_late;
  logic        status_clear;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      core_update_q <= 1'b0;
      underflows_seen <= '0;
      sweep_lates_seen <= '0;
    end else begin
      core_update_q <= core_update;
      if (core_update_q) begin
        underflows_seen <= underflows;
        sweep_lates_seen <= sweep_lates;
      end
    end
  end

  assign status_clear = write_done && sel_status;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      deq_underflow <= 1'b0;
      sweep_late <= 1'b0;
    end else begin
      if (core_update_q && underflows != underflows_seen && underflows != '0) begin
        deq_underflow <= 1'b1;
      end else if (status_clear && pwdata[0]) begin
        deq_underflow <= 1'b0;
      end
      if (core_update_q && sweep_lates != sweep_lates_seen && sweep_lates != '0) begin
        sweep_late <= 1'b1;
      end else if (status_clear && pwdata[1]) begin
        sweep_late <= 1'b0;
      end
    end
  end

  // Read data and error, registered in the setup phase
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (1'b1)
      sel_id: read_value = BLOCK_ID;
      sel_ctrl: read_value = {20'b0, ts_shift, 7'b0, evict_enable};
      sel_threshold: read_value = fill_threshold;
      sel_status: read_value = {22'b0, mem_init, core_clearing, 6'b0, sweep_late, deq_underflow};
      sel_rate: read_value = 32'(rate[class_index]);
      sel_bound: read_value = bound[class_index];
      sel_limit: read_value = 32'(limit[class_index]);
      sel_token_rate: read_value = 32'(token_rate[channel_index]);
      sel_token_depth: read_value = 32'(token_depth[channel_index]);
      sel_counter: begin
        case (paddr[5:2])
          4'h4: read_value = drops;
          4'h5: read_value = deq_discards;
          4'h6: read_value = stale_picks;
          4'h7: read_value = old_completions;
          4'h8: read_value = fill_snapshot;
          default: read_value = commands;
        endcase
      end
      default: read_value = '0;
    endcase
  end

  // The setup phase wins over the reset for the same reason as the divider
  // start. The registers read their reset values then.
  always_ff @(posedge pclk) begin
    if (setup) begin
      prdata <= pwrite ? '0 : read_value;
      pslverr <= !addr_valid;
    end else if (!prst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

endmodule
